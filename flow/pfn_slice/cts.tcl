# ===========================================================================
# cts.tcl : slice clock tree, SRAM clock advance and repair
# ===========================================================================

source flow/pfn_slice/settings.tcl
read_db $build_dir/5_place.odb
source flow/common/corners.tcl
source flow/common/report_paths.tcl
source flow/common/clock_tree.tcl

read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
relax_scan_paths

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

# The SRAMs stay off the tree while it is built, so it balances the
# registers alone, and join it afterwards.
set sram_masters {fakeram7_64x256 fakeram_256x64}
set sram_pins    [detach_macro_clocks $sram_masters]

# SLVT buffers keep the insertion delay short, since the top's trunk must
# match it and the derate works on every unshared picosecond. The slew aim
# at SS leaves the 60 ps limit at TT well clear.
source tools/hooks/clock_tree.tcl

# ---------------------------------------------------------------------------
# SRAM clock advance
# ---------------------------------------------------------------------------

# The SRAM read path from clock to data out is the longest in the slice,
# while writes into the SRAMs need hold at every corner. Each SRAM gets a
# clock buffer of its own, fed where it leads the registers by about 30 ps.
attach_macro_clocks $sram_pins $macro_clock_lead BUFx4_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Repair on the built tree
# ---------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again now that
# it exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
relax_scan_paths

estimate_parasitics -placement
report_tree_arrivals $build_dir/reports/cts_clock.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_tree_arrivals $build_dir/reports/cts_clock_repaired.txt
report_paths $build_dir/reports/cts_paths.txt 30
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/6_cts.odb

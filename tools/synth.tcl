# ===========================================================================
# synth.tcl : gatesyn synthesis of pfn_slice or jacana_pfn
# ===========================================================================

set level  [lindex $argv 0]
set sdc    [lindex $argv 1]
set outdir [lindex $argv 2]

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
set lefdir   $platform/lef

set_thread_count 8

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. The SRAM views come
# last, because the first file sets the time unit (ps).
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $libdir/fakeram7_64x256.lib
read_liberty $libdir/fakeram_256x64.lib

read_lef $lefdir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefdir/fakeram7_64x256.lef
read_lef $lefdir/fakeram_256x64.lef

# Cells that the flow cannot use
#   DFFHQx4, DFFLQx4  no scan twin, so the swap to SDFH would miss them
#   SDF*              scan flops are put in by the flow after the floorplan
#   *xp*, *x1p*       weak cells whose pins crowd M1 beside the SRAM pin faces
# DFFASRHQNx1 stays usable: the reset synchronisers and the TAP need an
# asynchronous reset, and those flops stay off the scan chains.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The slice is a black box at the top. The SRAMs are cells of their Liberty
# views at both levels.
set rtl [glob rtl/common/*.v]
if {$level eq "pfn_slice"} {
  lappend rtl {*}[glob rtl/slice/*.v]
  read_rtl -top $level {*}[lsort $rtl]
  set_reset_inputs {rst_n}
} else {
  lappend rtl {*}[glob rtl/top/*.v] rtl/slice/pfn_slice.v
  read_rtl -top $level -blackbox pfn_slice {*}[lsort $rtl]
  set_reset_inputs {rst_n tap_trst_n}
}

# Every module keeps its place in the hierarchy, so cells can be counted and
# paths read by unit, while logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A tie cell for each constant output, so the scan outputs can be freed one
# at a time when the chains are stitched
set_tie_cells -per_port

# The constraints source their budget procedures from the sign-off install
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

# The inner stages guide the equivalence check
synthesize -stages $outdir/synth_stages

report_results
report_estimate > $outdir/synth_estimate.txt
report_cell_usage > $outdir/synth_cells.txt
write_netlist $outdir/synth.v

# Cells and area of each unit (an instance of the top) with all below it.
# The slices at the top are black boxes and are not counted.
set counts [dict create]
set areas  [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^([^/]+)/} [get_full_name $cell] -> unit]} {
    set unit $level
  }
  if {![dict exists $counts $unit]} {
    dict set areas $unit 0.0
  }
  dict incr counts $unit
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell ne ""} {
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $lib_cell area]}]
  }
}
set report [open $outdir/synth_units.txt w]
puts $report [format "%-20s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-20s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $report

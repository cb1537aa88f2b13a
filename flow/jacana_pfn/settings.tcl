# ===========================================================================
# settings.tcl : jacana_pfn settings shared by stages and checks
# ===========================================================================

set design      jacana_pfn
set build_dir   build/jacana_pfn

# Slice abstract and slow-corner timing view, from the slice's routed
# database before its ECO. The ECO changes no cell on a path through the
# slice's ports, so the top's layout is built against these and stays as it
# is when the ECO changes. The top's own views, sign-off and the hand-off
# read the slice's final views.
set block_lef   build/pfn_slice/layout/pfn_slice.lef
set block_lib   build/pfn_slice/layout/pfn_slice_ss.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set slice_count   8
set slice_halo_x  2.88
set slice_halo_y  2.97

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set top_layer      M7
set supply_layer   M9

# Every long vertical wire of the top crosses a slice row, whose abstract
# blocks M1 to M6, so the router must take it on M7 (the scan, test, clock
# and reset ports reach the spine over 155 um of slice). Vertical wires are
# estimated with the resistance of M7 for that reason, from the platform's
# correlated layer values. They keep the default signal capacitance, which
# is above that of M7, so the short vertical hops in the spine are not
# under-loaded. Horizontal wires keep the default signal values.
proc set_top_wire_rc {} {
  set default_res 3.23151e-02
  set default_cap 1.73323e-01
  set m7_res      1.25311e-02
  set_wire_rc -signal \
    -h_resistance $default_res -h_capacitance $default_cap \
    -v_resistance $m7_res      -v_capacitance $default_cap
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The slices' 32 chains pass through the top in the netlist; the top's own
# four chains use scan_in[35:32] and scan_out[35:32].
set scan_chains      4
set scan_first_chain 32

# The flow gives scan_en, and the scan inputs that pass through to the
# slices' chains, three periods (relax_scan_paths in clock_tree.tcl), and
# keeps scan_out at one. The scan inputs of the top's own chains keep one
# period too: sign-off times a scan flip-flop's scan input in every mode,
# whatever its enable holds, and the first flip-flop of a chain may stand
# far from its port.
proc relax_top_scan_paths {} {
  global scan_chains scan_first_chain
  set inputs [get_ports scan_en]
  for {set chain 0} {$chain < $scan_first_chain} {incr chain} {
    lappend inputs [get_ports "scan_in\\\[$chain\\\]"]
  }
  set_multicycle_path 3 -setup -from $inputs
  set_multicycle_path 2 -hold  -from $inputs
}

# Output budgets against the least favourable register near the mean, once
# the tree is built (flow/common/port_references.tcl)
proc reference_top_ports {} {
  set_port_references {canvas {cv_*} point {pt_*} tap {tap_*} scan {scan_*}} SS FF
}

# Slice timing views of each corner, for the stages from the clock tree on
# and for the top's own views, and the slice's final layout for the GDS
set block_lib_pattern       build/pfn_slice/layout/pfn_slice_%s.lib
set block_final_lib_pattern build/pfn_slice/pfn_slice_%s.lib
set block_gds               build/pfn_slice/final.gds

# ---------------------------------------------------------------------------
# Repair aims
# ---------------------------------------------------------------------------

# Flat timing counts port budgets from the mean clock arrival over the
# slices' registers too, which lie up to about 10 ps from the top's, so the
# top's own port paths can read that much worse flat than alone. The top
# aims about that much higher on setup, in ps.
set setup_margin        15
set routed_setup_margin 13

# The routed hold aim keeps 3 ps above the default, since sign-off can read
# hold at the cv_tready port a few ps worse than the finish stage. A higher
# aim pads the egress outputs, whose registers lead the mean, with hold
# buffers that cost them their setup.
set routed_hold_margin  8


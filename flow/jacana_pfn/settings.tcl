# ===========================================================================
# settings.tcl : jacana_pfn settings shared by stages and checks
# ===========================================================================

set design      jacana_pfn
set build_dir   build/jacana_pfn

# Slice abstract and slow-corner timing view, from the slice's own build
set block_lef   build/pfn_slice/pfn_slice.lef
set block_lib   build/pfn_slice/pfn_slice_ss.lib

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

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The slices' 32 chains pass through the top in the netlist; the top's own
# four chains use scan_in[35:32] and scan_out[35:32].
set scan_chains      4
set scan_first_chain 32

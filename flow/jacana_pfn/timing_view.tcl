# ===========================================================================
# timing_view.tcl : top Liberty view of one corner for the SoC
# ===========================================================================

# One corner a session, with the slices' final views of the same corner, so
# that no view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)

source flow/jacana_pfn/settings.tcl
set block_lib [format $block_final_lib_pattern [string tolower $corner]]
source flow/common/platform.tcl

read_db $build_dir/final.odb

# Without set_driving_cell, which the view would count into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build_dir/final.spef

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $build_dir/$name.lib

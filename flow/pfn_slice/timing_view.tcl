# ===========================================================================
# timing_view.tcl : slice Liberty view of one corner
# ===========================================================================

# One corner a session: with two loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/final.odb

# Without set_driving_cell, which the view would count into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build_dir/final.spef

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $build_dir/$name.lib

# ===========================================================================
# timing_view.tcl : slice Liberty view of one corner
# ===========================================================================

# One corner a session: with two loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

# The routed database before the ECO gives the views that the top is built
# against (VIEW_DB routed), the final one those of sign-off and hand-off
set view_dir $::env(VIEW_DIR)
read_db $build_dir/$::env(VIEW_DB).odb

# Without set_driving_cell, which the view would count into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build_dir/$::env(VIEW_DB).spef

set name ${design}_[string tolower $corner]
file mkdir $view_dir
write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib

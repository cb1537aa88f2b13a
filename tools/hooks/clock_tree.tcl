# ===========================================================================
# clock_tree.tcl : tree builder call with the router's own limits
# ===========================================================================

# The slew and skew limits are options of this router's tree builder alone,
# so the call stands here. The values come from flow/common/clock_tree.tcl.
# A stage that sets clock_latency_as_skew has the builder turn the clock
# latencies set on register pins into skew on purpose.
set clock_tree_options {}
if {[info exists clock_latency_as_skew] && $clock_latency_as_skew} {
  lappend clock_tree_options -latency_as_skew
}
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  -max_slew  $clock_max_slew \
  -max_skew  $clock_max_skew \
  -apply_ndr half \
  {*}$clock_tree_options

# ===========================================================================
# clock_tree.tcl : tree builder call with the router's own limits
# ===========================================================================

# The slew and skew limits are options of this router's tree builder alone,
# so the call stands here. The values come from flow/common/clock_tree.tcl.
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  -max_slew  $clock_max_slew \
  -max_skew  $clock_max_skew \
  -apply_ndr half

# ===========================================================================
# routed_repair.tcl : timing repair on extracted wires, with reroute
# ===========================================================================

# Repairs setup, hold and limits on the extracted layout, routes the changes
# and extracts again, and takes back a round that made things worse.
repair_routed_timing \
  -setup_margin $routed_setup_margin \
  -hold_margin  $routed_hold_margin \
  -extract_args [list -ext_model_file $rules]

# ===========================================================================
# layout_hooks.tcl  Repair steps run by the layout tool's own commands
# ===========================================================================

# Clock trees evened out on their global routes
proc balance_clock_routes {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Setup and hold repair on extracted routes. Each round routes the touched
# nets again and is kept only where it gains.
proc repair_on_routes {setup_margin hold_margin rules end_iteration} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter $end_iteration]
}

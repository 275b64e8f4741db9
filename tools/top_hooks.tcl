# ===========================================================================
# top_hooks.tcl  Top repair steps run by the layout tool's own commands
# ===========================================================================

# Setup and limit repair on extracted routes, hold left out. Each round
# routes the touched nets again and is kept only where it gains.
proc repair_setup_on_routes {setup_margin rules end_iteration} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter $end_iteration]
}

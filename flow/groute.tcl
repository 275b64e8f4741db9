# ===========================================================================
# groute.tcl  Global routing and repair on its wires
# ===========================================================================

# Both levels run this stage, each with its own settings.
source [file join [file dirname [info script]] [expr {$::env(DESIGN) eq "smp_top" ? "top_settings_route.tcl" : "settings_route.tcl"}]]
source [file join [file dirname [info script]] route_common.tcl]
source $::env(LAYOUT_HOOKS)

read_routed_stage $build/6_cts.odb

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------
global_route -congestion_report_file $reports/7_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
set_opt_config -area_per_period $area_per_period
global_route -start_incremental

# The trees are evened out on their global routes first: on the top's 1 mm
# spine, routed trunks left 130 ps of skew between branches that the tree
# builder had balanced on its wire estimate.
balance_clock_routes $cts_max_skew
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_after_repair.rpt

# The kit's technology LEF has no antenna rules and no diode cell, so there
# is nothing to repair. The check still runs on the detailed routes.
check_placement -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
set faults [check_endpoints]
incr faults [check_supplies]
report_stage_timing 7_groute

write_stage 7_groute
write_guides $build/7_groute.guide
if {$faults > 0} {
  exit 1
}

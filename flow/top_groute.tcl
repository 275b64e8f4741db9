# ===========================================================================
# top_groute.tcl  Top global routing and setup repair on its wires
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

# The trees stand as the clock tree stage balanced and repaired them. Tuned
# again here, they moved the arrivals behind that stage's hold repair, and
# the routed design then needed 670 hold buffers more.
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold waits for the extracted routes: on the global routes the top's trunks
# read up to 180 ps apart, and the 5,000 buffers that hold repair then put
# in overflowed the spine.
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

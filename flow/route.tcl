# ===========================================================================
# route.tcl  Detailed routing
# ===========================================================================

# Both levels run this stage, each with its own settings.
source [file join [file dirname [info script]] [expr {$::env(DESIGN) eq "smp_top" ? "top_settings_route.tcl" : "settings_route.tcl"}]]
source [file join [file dirname [info script]] route_common.tcl]

read_routed_stage $build/7_groute.odb
read_guides $build/7_groute.guide

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
set faults [check_supplies]
set open_wires [check_wiring]
if {$open_wires > 0} {
  puts "Error: $open_wires wiring faults"
  incr faults
}
incr faults [route_violations $reports/7_route_drc.rpt]
# The database is written before extraction, which drops the router's
# patches.
write_stage 7_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
check_antennas -report_file $reports/7_route_antenna.rpt
report_stage_timing 7_route

if {$faults > 0} {
  exit 1
}

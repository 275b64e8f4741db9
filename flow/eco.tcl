# ===========================================================================
# eco.tcl  Timing repair on the routed design, and fill
# ===========================================================================

# Both levels run this stage, each with its own settings.
source [file join [file dirname [info script]] [expr {$::env(DESIGN) eq "smp_top" ? "top_settings_route.tcl" : "settings_route.tcl"}]]
source [file join [file dirname [info script]] route_common.tcl]
source $::env(LAYOUT_HOOKS)

read_routed_stage $build/7_route.odb

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
set rules $platform/rcx_patterns.rules
repair_on_routes $eco_setup_margin $eco_hold_margin $rules $route_end_iteration

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
set faults [check_supplies]
set open_wires [check_wiring]
if {$open_wires > 0} {
  puts "Error: $open_wires wiring faults"
  incr faults
}
drt::check_drc -output_file $reports/8_eco_drc.rpt
incr faults [route_violations $reports/8_eco_drc.rpt]
# The database is written before extraction, which drops the router's
# patches.
write_stage 8_eco
extract_parasitics -ext_model_file $rules
write_spef $build/8_eco.spef
read_spef $build/8_eco.spef
check_antennas -report_file $reports/8_eco_antenna.rpt
report_stage_timing 8_eco

if {$faults > 0} {
  exit 1
}

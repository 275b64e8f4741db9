# ===========================================================================
# place.tcl  Slice timing-driven placement and placement checks
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db $build/4_scan.odb
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# A buffer at every port, so that the outside driver and load see one cell.
# The port buffering leaves out inputs under case analysis, so test_mode
# gets its buffer by hand.
buffer_ports
insert_buffer -buffer_cell $port_buffer -net [get_nets $test_mode_port] \
  -buffer_name ${test_mode_port}_buffer -net_name ${test_mode_port}_buffered
global_connect

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every endpoint is timed, every supply pin sits on the grid, and the banks
# are still legal.
set faults [check_endpoints]
incr faults [check_supplies]
incr faults [check_macros]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/5_place_setup_ends.rpt
report_design_area > $reports/5_place_area.rpt

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set counts  [dict create L 0 R 0 SL 0]
set cells   0
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr {$blocked + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set free_area [expr {$core_area - $fixed_area - $blocked}]

set report [open $reports/5_place_summary.rpt w]
puts $report [format "%-26s %12.1f ps" "setup WNS" [worst_slack -max]]
puts $report [format "%-26s %12.1f ps" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-26s %12d" "standard cells" $cells]
puts $report [format "%-26s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-26s %12.1f um2" "free core area" $free_area]
puts $report [format "%-26s %12.1f %%" "utilization" [expr {100.0 * $cell_area / $free_area}]]
foreach vt {L R SL} {
  puts $report [format "%-26s %12.1f %%" "$vt cells" [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $report

# The database is written for diagnosis, and the stage fails after it.
write_stage 5_place
write_verilog -remove_cells [list $tap_master] $build/5_place.v
if {$faults > 0} {
  exit 1
}

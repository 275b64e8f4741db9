# ===========================================================================
# top_place.tcl  Spine placement and placement checks
# ===========================================================================

source [file join [file dirname [info script]] top_settings.tcl]

read_kit
read_db $build/4_scan.odb
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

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

# The buffers of the requests and results stand in the row strip over the
# slices, each under its pin, on the strip's rows in turn so that they
# don't touch.
set block [ord::get_db_block]
set slice_top [tcl::mathfunc::max {*}[lmap inst [slices] { [$inst getBBox] yMax }]]
set orients [dict create]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $slice_top} {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
}
set strip [lsort -integer [dict keys $orients]]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [[$block getCoreArea] xMin]
set count 0
set strip_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(req|res)_} [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    set left [expr {$core_left + (($x - $width / 2 - $core_left) / $site_step) * $site_step}]
    set y [lindex $strip [expr {$count % [llength $strip]}]]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lappend strip_buffers $inst
  }
  incr count
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Legalization may now move them off the taps that share their rows.
foreach inst $strip_buffers {
  $inst setPlacementStatus PLACED
}

# The spine is 1 mm long, so long wires get repeaters before timing repair,
# and repair runs again once the cells are legal.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every endpoint is timed, no cell stands in a channel, and every supply pin
# sits on the grid.
set faults [check_endpoints]

set slices [slices]
set channels {}
for {set k 1} {$k < [llength $slices]} {incr k} {
  set left  [[[lindex $slices [expr {$k - 1}]] getBBox] xMax]
  set right [[[lindex $slices $k] getBBox] xMin]
  set low   [[[lindex $slices $k] getBBox] yMin]
  set high  [[[lindex $slices $k] getBBox] yMax]
  lappend channels [list $left $low $right $high]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel left low right high
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} {
      puts "Error: [$inst getName] stands in a channel"
      incr faults
    }
  }
}

incr faults [check_supplies]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/5_place_setup_ends.rpt
report_design_area > $reports/5_place_area.rpt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cells
}
set report [open $reports/5_place_summary.rpt w]
puts $report [format "%-26s %12.1f ps" "setup WNS" [worst_slack -max]]
puts $report [format "%-26s %12.1f ps" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-26s %12d" "standard cells" $cells]
puts $report [format "%-26s %12.1f um2" "standard cell area" $cell_area]
close $report

if {$faults > 0} {
  exit 1
}

write_stage 5_place
write_verilog -remove_cells [list $tap_master] $build/5_place.v

# ===========================================================================
# cts.tcl  Slice clock trees and timing repair behind them
# ===========================================================================

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

read_kit_corners $repair_corners
read_db $build/5_place.odb
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The banks come off the clock, the registers get their trees, and each bank
# then joins the register tree's nearest ungated leaf.
set detached [detach_macro_clocks $macro_masters $macro_clock_pin]

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root -max_skew $cts_max_skew

set attached [attach_macro_clocks $detached $bank_clock_buffer]
global_connect
set channel [open $reports/6_cts_banks.rpt w]
puts $channel [format "%-52s %-28s %s" bank "feeding net" "distance (dbu)"]
foreach row $attached {
  puts $channel [format "%-52s %-28s %d" {*}$row]
}
close $channel

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_cts_skew_before_repair.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set_opt_config -area_per_period $area_per_period
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
set faults [check_endpoints]
incr faults [check_supplies]
incr faults [check_macros]

report_clock_skew -digits 1 > $reports/6_cts_skew.rpt
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_cts_hold_$corner.rpt
}
set channel [open $reports/6_cts_summary.rpt w]
foreach corner $repair_corners {
  puts $channel [format "%-26s %12.1f ps" "setup WNS $corner" [worst_slack -max -corner $corner]]
  puts $channel [format "%-26s %12.1f ps" "setup TNS $corner" [total_negative_slack -max -corner $corner]]
  puts $channel [format "%-26s %12.1f ps" "hold WNS $corner" [worst_slack -min -corner $corner]]
  puts $channel [format "%-26s %12.1f ps" "hold TNS $corner" [total_negative_slack -min -corner $corner]]
}
puts $channel [format "%-26s %12d" "instances" [llength [[ord::get_db_block] getInsts]]]
close $channel

write_stage 6_cts
if {$faults > 0} {
  exit 1
}

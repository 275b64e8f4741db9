# ===========================================================================
# route_common.tcl  Routing steps shared by both levels
# ===========================================================================

# A routed stage reads both repair corners and the constraints behind the
# built trees.
proc read_routed_stage {checkpoint} {
  global repair_corners signal_layers clock_layers clock_wire_layer
  read_kit_corners $repair_corners
  read_db $checkpoint
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
}

proc report_stage_timing {stage} {
  global repair_corners reports
  set channel [open $reports/${stage}_summary.rpt w]
  foreach corner $repair_corners {
    puts $channel [format "%-26s %12.1f ps" "setup WNS $corner" [worst_slack -max -corner $corner]]
    puts $channel [format "%-26s %12.1f ps" "setup TNS $corner" [total_negative_slack -max -corner $corner]]
    puts $channel [format "%-26s %12.1f ps" "hold WNS $corner" [worst_slack -min -corner $corner]]
    puts $channel [format "%-26s %12.1f ps" "hold TNS $corner" [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  puts $channel [format "%-26s %12d" "instances" [llength [[ord::get_db_block] getInsts]]]
  close $channel
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
}

# Violations that the detailed router left, from its report
proc route_violations {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "detailed route violations: $count"
  return $count
}

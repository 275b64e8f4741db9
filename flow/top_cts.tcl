# ===========================================================================
# top_cts.tcl  Top clock trees and timing repair behind them
# ===========================================================================

source [file join [file dirname [info script]] top_settings_route.tcl]
source [file join [file dirname [info script]] route_common.tcl]

read_kit_corners $repair_corners
read_db $build/5_place.odb
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Trunks to the slices
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] top_clock_tree.tcl]
set clock_trunk_insts {}
set clock_trunk_nets  {}
set clock_groups      [dict create]
set tree_nets {}
# Registers that take the core clock's inputs through buffers alone get a
# leaf buffer of their own, so that they can be clocked ahead of the rest.
set entry_registers [input_registers [get_ports $clock_entry_inputs]]
puts "registers that take clocked inputs: [dict size $entry_registers]"
foreach {port trunk_y entries} [list clk $clk_trunk_y $entry_registers ring_clk $ring_trunk_y {}] {
  lappend tree_nets {*}[build_clock_trunks $port $port ${port}_trunk $trunk_y $clock_leaf_y $entries]
}
detailed_placement
foreach inst $clock_trunk_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
create_ndr -name clock_trunk -width [list $clock_trunk_layers *2] -spacing [list $clock_trunk_layers *2]
foreach port {clk ring_clk} {
  lappend clock_trunk_nets [[[ord::get_db_block] findBTerm $port] getNet]
}
foreach net $clock_trunk_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ---------------------------------------------------------------------------
# Trees below the trunks
# ---------------------------------------------------------------------------
# The trunks are kept as they stand, so the tree builder grows the spine's
# trees below their leaves and balances them, gated branches included,
# against the slices behind the trunks. The TAP gets a tree of its own.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root -max_skew $cts_max_skew \
  -distance_between_buffers $cts_buffer_distance

# ---------------------------------------------------------------------------
# Scan order by clock leaf
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] top_scan_order.tcl]
set restitched [order_scan_segments $build/4_scan_chains.tsv $build/6_cts_scan_chains.tsv]
puts "scan inputs restitched by clock leaf: $restitched"

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Trunk leaves balanced to the slices
# ---------------------------------------------------------------------------
# Each slice's registers lie its view's insertion delay behind its pin. The
# slices and the spine's register groups are delayed to the latest of them
# at SS, in rounds, since each delay moves the estimate a little. The entry
# groups are brought to the advance short of it.
set insertion [dict create]
foreach port {clk ring_clk} {
  dict set insertion $port [view_insertion $views/${slice_master}_slow.lib $port]
}
set channel [open $reports/6_cts_trunks.rpt w]
foreach port {clk ring_clk} {
  report_clock_groups ${port}_trunk [dict get $insertion $port] $channel
}
foreach port {clk ring_clk} {
  set name ${port}_trunk
  set delay [dict get $insertion $port]
  set target [latest_clock_group $name $delay]
  set step $clock_delay_step
  for {set round 0} {$round < 4} {incr round} {
    lassign [balance_clock_groups $name $delay $target $clock_delay_master $step [dict get $clock_entry_advance $port]] added before moved
    if {$added == 0} {
      estimate_parasitics -placement
      break
    }
    set seen [delay_per_buffer $name $delay $before $moved]
    puts $channel [format "%s round %d: %d delay buffers, %.1f ps a buffer at most" $port $round $added $seen]
    set step [expr {max($seen, 1.0)}]
  }
}
detailed_placement
estimate_parasitics -placement
foreach port {clk ring_clk} {
  report_clock_groups ${port}_trunk [dict get $insertion $port] $channel
}
close $channel
report_clock_skew -digits 1 > $reports/6_cts_skew_before_repair.rpt
report_port_references $sdc_file $reports/6_cts_port_references.rpt
set budgeted_ports [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $unbudgeted_ports ? [continue] : [get_ports [$bterm getName]]}
}]
# A register on a port path that the tree put well ahead of its clock's
# mean, such as the bus exit's valid flop on the last spine group's trunk,
# is delayed toward it, since sign-off holds them within 30 ps of the mean.
set pulled [pull_port_registers $budgeted_ports $port_register_pull $clock_delay_master $port_register_step]
detailed_placement
estimate_parasitics -placement
puts "registers on port paths delayed toward the mean: $pulled buffers"
puts [format "registers on port paths: %.1f ps at most from the mean" \
  [report_port_registers $budgeted_ports $reports/6_cts_port_registers.rpt]]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set_opt_config -area_per_period $area_per_period
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_masters
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_masters
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
set faults [check_endpoints]
incr faults [check_supplies]
report_stage_timing 6_cts

write_stage 6_cts
if {$faults > 0} {
  exit 1
}

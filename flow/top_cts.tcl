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
# Trees
# ---------------------------------------------------------------------------
# Buffers stand at most cts_buffer_distance apart along the spine's trunks,
# whose routed wires otherwise slowed the edge past the clock-path limit.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root -max_skew $cts_max_skew \
  -distance_between_buffers $cts_buffer_distance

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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

# ===========================================================================
# top_eco.tcl  Top timing repair on the routed design, and fill
# ===========================================================================

source [file join [file dirname [info script]] top_settings_route.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] top_clock_tree.tcl]
source $::env(TOP_HOOKS)

read_routed_stage $build/7_route.odb
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Setup and limits on extracted wires
# ---------------------------------------------------------------------------
repair_setup_on_routes $eco_setup_margin $rules $route_end_iteration

# ---------------------------------------------------------------------------
# Hold on extracted wires
# ---------------------------------------------------------------------------
# Each endpoint under the hold margin gets delay buffers in front of its own
# pin, as many as its shortfall needs at the corner where it is worst, and
# only the nets of new and moved cells are routed again. The extraction is
# read back into each corner: extracted in the session, the fast corner's
# hold read up to 30 ps short of its own reading, and the tool's repair
# there padded thousands of endpoints that met hold already.
proc read_extraction {name} {
  global build rules repair_corners
  extract_parasitics -ext_model_file $rules
  write_spef $build/$name.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $build/$name.spef
  }
}

# Shortfall under the margin of each endpoint at each corner, in ps
proc hold_shortfalls {margin corners} {
  set shortfalls [dict create]
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path_end endpoint]]
      dict set shortfalls $pin $corner [expr {$margin - [get_property $path_end slack]}]
    }
  }
  return $shortfalls
}

# Cells that make up the shortfalls, fewest first: at each step the
# smallest cell that covers what is left at every corner, else the largest
proc hold_cells_for {needs} {
  global hold_cells
  set chosen {}
  while {[llength [dict keys $needs]] > 0} {
    set pick ""
    dict for {cell delays} $hold_cells {
      set pick $cell
      set covers 1
      dict for {corner need} $needs {
        if {[dict get $delays $corner] < $need} {
          set covers 0
        }
      }
      if {$covers} {
        break
      }
    }
    lappend chosen $pick
    set left [dict create]
    dict for {corner need} $needs {
      set rest [expr {$need - [dict get $hold_cells $pick $corner]}]
      if {$rest > 0} {
        dict set left $corner $rest
      }
    }
    set needs $left
  }
  return $chosen
}

# The pin that a delay buffer goes in front of: the endpoint itself, or at
# an output port the input of the port's buffer
proc hold_load_pin {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    return [get_pins $name]
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $ports] -filter "direction == output"] 0]
  return [get_pins [get_full_name [$driver instance]]/A]
}

# Places and masters of every cell, to tell the changed ones later
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
  }
  return $cells
}

# Legalizes the edits made since the snapshot and routes again the nets of
# every new, moved or resized cell. Returns how many nets.
proc route_changes {before label} {
  global reports route_end_iteration
  detailed_placement
  set changed_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
  detailed_route -output_drc $reports/8_eco_${label}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  return [dict size $changed_nets]
}

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------
# Routing moves the clock arrivals from the tree stage's estimate, the bus
# end columns' most. A register on a port path that now lies more than the
# pull ahead of its clock's mean at SS gets delay buffers before its clock
# pin, as at the tree stage.
read_extraction 8_eco_clock
set budgeted_ports [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $unbudgeted_ports ? [continue] : [get_ports [$bterm getName]]}
}]
set before [cell_snapshot]
global_route -start_incremental
set pulled [pull_port_registers $budgeted_ports $port_register_pull $clock_delay_master $port_register_step]
puts "registers on port paths delayed toward the mean: $pulled buffers, [route_changes $before clock] nets routed again"

set hold_count 0
unset_dont_use $hold_masters
for {set round 1} {$round <= $hold_rounds} {incr round} {
  read_extraction 8_eco_hold_$round
  set shortfalls [hold_shortfalls $eco_hold_margin $repair_corners]
  puts [format "hold round %d: %d endpoints under %.1f ps, hold FF %.1f ps, SS %.1f ps" $round [dict size $shortfalls] \
    $eco_hold_margin [worst_slack -min -corner FF] [worst_slack -min -corner SS]]
  if {[dict size $shortfalls] == 0} {
    break
  }
  set before [cell_snapshot]
  global_route -start_incremental
  set added 0
  dict for {endpoint needs} $shortfalls {
    set cells [hold_cells_for $needs]
    set cost [tcl::mathop::+ 0.0 {*}[lmap cell $cells { dict get $hold_cells $cell SS }]]
    set setup [get_property [lindex [find_timing_paths -to [hold_load_pin $endpoint] -path_delay max -corner SS] 0] slack]
    if {$setup ne "" && $setup < $hold_setup_reserve + 1.2 * $cost} {
      puts "hold round $round: $endpoint left, setup slack $setup ps for cells of $cost ps"
      continue
    }
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins [hold_load_pin $endpoint] -buffer_name hold_route -net_name hold_route_net
      incr added
    }
  }
  incr hold_count $added
  puts "hold round $round: $added buffers, [route_changes $before hold] nets routed again"
}
puts "hold buffers on the routed design: $hold_count"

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

# Port registers and the named references against the means
set reference_gap [report_port_references $sdc_file $reports/8_eco_port_references.rpt]
if {$reference_gap > $port_reference_window} {
  puts [format "Error: a named reference register is %.1f ps from its clock's mean, %.1f at most" \
    $reference_gap $port_reference_window]
  incr faults
}
set register_gap [report_port_registers $budgeted_ports $reports/8_eco_port_registers.rpt]
if {$register_gap > $port_register_window} {
  puts [format "Error: a register on a port path is %.1f ps from its clock's mean, %.1f at most" \
    $register_gap $port_register_window]
  incr faults
}

if {$faults > 0} {
  exit 1
}

# ===========================================================================
# top_eco_tap.tcl  Release 1.1 ECO of the TAP ring packet
# ===========================================================================

source [file join [file dirname [info script]] top_settings_route.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source $::env(ECO_HOOKS)

set start $::env(ECO_START)
read_routed_stage $start
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Start figures
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $build/9_eco_start.spef
read_spef $build/9_eco_start.spef
set slack_before {}
foreach corner $repair_corners {
  dict set slack_before $corner setup [worst_slack -max -corner $corner]
  dict set slack_before $corner hold  [worst_slack -min -corner $corner]
}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Packet flops
# ---------------------------------------------------------------------------
# Each of the 54 packet registers is an asynchronous set/reset flop whose set
# pin is held by a tie-high cell beside it. Its reset pin moves from the
# trst_n tree to that tie net, which leaves the flop without a reset.
set packet_width 54
set packet_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tap\.ring_packet\\?\[\d+\\?\]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend packet_flops $inst
  }
}
if {[llength $packet_flops] != $packet_width} {
  puts "Error: [llength $packet_flops] packet flops found, $packet_width expected"
  exit 1
}

global_route -start_incremental

set reset_nets {}
set tie_nets   {}
foreach inst $packet_flops {
  set name   [$inst getName]
  set set_pin   [$inst findITerm SETN]
  set reset_pin [$inst findITerm RESETN]
  if {$set_pin eq "NULL" || $reset_pin eq "NULL"} {
    puts "Error: $name has no SETN or RESETN pin"
    exit 1
  }
  set tie_net   [$set_pin getNet]
  set reset_net [$reset_pin getNet]

  # The set pin's net must be a tie-high cell's output
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $drivers] != 1 || ![string match TIEHI* [lindex $drivers 0]]} {
    puts "Error: $name/SETN is on [$tie_net getName], driven by {$drivers}, not by one tie-high cell"
    exit 1
  }

  $reset_pin disconnect
  $reset_pin connect $tie_net
  lappend reset_nets $reset_net
  lappend tie_nets   $tie_net
  puts [format "edit: %-40s RESETN %-10s -> %s" $name [$reset_net getName] [$tie_net getName]]
}
set reset_nets [lsort -unique $reset_nets]
set tie_nets   [lsort -unique $tie_nets]

# The trst_n buffers keep other loads, so none is left driving nothing.
foreach net $reset_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    puts "Error: [$net getName] has no load left"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Packet load on entering Update-DR
# ---------------------------------------------------------------------------
# The packet's input muxes share their select with the request flop: an OR4
# gives "hold" (no update that sends), and an inverter and a buffer give its
# complement. The request keeps that select. The muxes get one of their own,
# which decodes Exit1-DR or Exit2-DR with tms high in place of Update-DR, so
# that the packet is loaded one tck edge before the request rises. Three new
# cells make it: an OR4 for the state term, an OR4 for the muxes' hold and an
# inverter for its complement. The muxes' existing buffers are kept.

# The state flops' outputs, by bit
set state_qn {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tap\.state\\?\[(\d)\\?\]} [$inst getName] -> bit] && [[$inst getMaster] isSequential]} {
    dict set state_qn $bit [[$inst findITerm QN] getNet]
  }
}
if {[dict size $state_qn] != 4} {
  puts "Error: [dict size $state_qn] TAP state flops found, 4 expected"
  exit 1
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Nets of the inverters that a net drives
proc inverters_of {net} {
  set found {}
  foreach iterm [input_pins $net] {
    if {[string match INV* [master_of [$iterm getInst]]]} {
      lappend found [output_net [$iterm getInst]]
    }
  }
  return $found
}

proc single {what found} {
  if {[llength $found] != 1} {
    puts "Error: [llength $found] found for $what, one expected"
    exit 1
  }
  return [lindex $found 0]
}

set state3_net    [single "state bit 3" [inverters_of [dict get $state_qn 3]]]
set state2_n_net  [dict get $state_qn 2]
set state0_n_net  [dict get $state_qn 0]

# tms reaches the TAP through buffers, and one inverter gives its complement
set tms_n_found {}
set tms_nets [list [[$block findBTerm tms] getNet]]
while {[llength $tms_nets] > 0} {
  set net [lindex $tms_nets 0]
  set tms_nets [lrange $tms_nets 1 end]
  lappend tms_n_found {*}[inverters_of $net]
  foreach iterm [input_pins $net] {
    if {[string match BUF* [master_of [$iterm getInst]]]} {
      lappend tms_nets [output_net [$iterm getInst]]
    }
  }
}
set tms_n_net [single "tms inverted" $tms_n_found]

# The packet's input muxes drive the packet flops' D pins
set packet_muxes {}
foreach inst $packet_flops {
  lappend packet_muxes [[driver_of [[$inst findITerm D] getNet]] getName]
}

# A buffer whose loads are all packet muxes
proc feeds_muxes_only {inst} {
  global packet_muxes
  if {![string match BUF* [master_of $inst]]} {
    return 0
  }
  foreach iterm [input_pins [output_net $inst]] {
    if {[lsearch -exact $packet_muxes [[$iterm getInst] getName]] < 0} {
      return 0
    }
  }
  return 1
}

# The muxes' shared hold term: the OR4 that their select nets come from,
# through buffers and the inverter
set select_count {}
foreach name $packet_muxes {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict incr select_count [[$iterm getNet] getName]
    }
  }
}
set select_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $select_count] 0]
set hold_gate [driver_of [$block findNet $select_name]]
while {[regexp {^(BUF|INV)} [master_of $hold_gate]]} {
  set hold_gate [driver_of [[$hold_gate findITerm A] getNet]]
}
if {![string match OR4* [master_of $hold_gate]]} {
  puts "Error: the packet's select $select_name comes from [master_of $hold_gate], not an OR4"
  exit 1
}
set hold_net [output_net $hold_gate]

# Of the OR4's inputs, the two that decode the state alone are the
# Update-DR terms; the others are kept for the new hold term.
set state_nets [dict values $state_qn]
foreach net [dict values $state_qn] {
  lappend state_nets {*}[inverters_of $net]
}
set kept_terms {}
set update_terms 0
foreach iterm [$hold_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set from_state 1
  foreach input [[driver_of [$iterm getNet]] getITerms] {
    if {[$input isInputSignal] && [lsearch -exact $state_nets [$input getNet]] < 0} {
      set from_state 0
    }
  }
  if {$from_state} {
    incr update_terms
  } else {
    lappend kept_terms [$iterm getNet]
  }
}
if {$update_terms != 2 || [llength $kept_terms] != 2} {
  puts "Error: [$hold_gate getName] has $update_terms Update-DR terms and [llength $kept_terms] others, 2 and 2 expected"
  exit 1
}

# The hold term's loads: packet muxes and their buffers move to the new
# hold; one inverter gives the shared complement.
set hold_moves {}
set enable_inverter {}
foreach iterm [input_pins $hold_net] {
  set inst [$iterm getInst]
  if {[lsearch -exact $packet_muxes [$inst getName]] >= 0 || [feeds_muxes_only $inst]} {
    lappend hold_moves $iterm
  } elseif {[string match INV* [master_of $inst]]} {
    lappend enable_inverter $inst
  } else {
    puts "Error: [$inst getName] ([master_of $inst]) on [$hold_net getName] is neither a packet mux nor its buffer"
    exit 1
  }
}
set enable_net [output_net [single "the hold term's inverter" $enable_inverter]]

# The complement's loads: buffers that reach packet muxes move to the new
# complement, and every other load of their outputs (the request's next
# state) moves back to the shared complement.
set enable_moves {}
set enable_returns {}
foreach iterm [input_pins $enable_net] {
  set inst [$iterm getInst]
  if {[lsearch -exact $packet_muxes [$inst getName]] >= 0} {
    lappend enable_moves $iterm
  } elseif {[string match BUF* [master_of $inst]]} {
    lappend enable_moves $iterm
    foreach load [input_pins [output_net $inst]] {
      if {[lsearch -exact $packet_muxes [[$load getInst] getName]] < 0} {
        lappend enable_returns $load
      }
    }
  } else {
    puts "Error: [$inst getName] ([master_of $inst]) on [$enable_net getName] is not expected"
    exit 1
  }
}
if {[llength $hold_moves] == 0 || [llength $enable_moves] == 0} {
  puts "Error: no packet mux found behind the hold term"
  exit 1
}

# ---------------------------------------------------------------------------
# New cells in free sites
# ---------------------------------------------------------------------------
# Each new cell takes the run of fillers nearest the OR4, in one row and of
# its own threshold, that is wide enough for it.
set near_x [lindex [$hold_gate getLocation] 0]
set near_y [lindex [$hold_gate getLocation] 1]
set dbu [$block getDbUnitsPerMicron]
set removed_fillers {}
set new_cells {}

proc place_in_fillers {master_name name} {
  global block near_x near_y removed_fillers new_cells dbu
  set master [[ord::get_db] findMaster $master_name]
  set width  [$master getWidth]
  set flavour [lindex [split $master_name _] end]
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match FILLER*_ASAP7_75t_$flavour [master_of $inst]]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x $inst]
    }
  }
  set best {}
  set best_distance {}
  dict for {y row} $rows {
    set run {}
    set run_end {}
    foreach item [lsort -integer -index 0 $row] {
      lassign $item x inst
      if {$run ne "" && $x != $run_end} {
        set run {}
      }
      lappend run $inst
      set run_end [expr {$x + [[$inst getMaster] getWidth]}]
      set run_x [lindex [[lindex $run 0] getLocation] 0]
      if {$run_end - $run_x >= $width} {
        set distance [expr {abs($run_x - $near_x) + abs($y - $near_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $run
          set best_distance $distance
        }
        set run [lrange $run 1 end]
      }
    }
  }
  if {$best eq ""} {
    puts "Error: no run of fillers wide enough for $master_name"
    exit 1
  }
  lassign [[lindex $best 0] getLocation] x y
  set orient [[lindex $best 0] getOrient]
  set names {}
  foreach inst $best {
    lappend names [$inst getName]
    odb::dbInst_destroy $inst
  }
  lappend removed_fillers {*}$names
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $name
  puts [format "edit: %s (%s) at (%.3f, %.3f) %s in place of %s" $name $master_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [join $names { }]]
  return $inst
}

set exit_gate   [place_in_fillers OR4x1_ASAP7_75t_R eco_tap_packet_exit]
set hold_copy   [place_in_fillers OR4x2_ASAP7_75t_R eco_tap_packet_hold]
set enable_copy [place_in_fillers INVx1_ASAP7_75t_R eco_tap_packet_load]

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
set exit_net   [odb::dbNet_create $block eco_net_packet_exit]
set hold2_net  [odb::dbNet_create $block eco_net_packet_hold]
set load_net   [odb::dbNet_create $block eco_net_packet_load]

[$exit_gate findITerm A] connect $state3_net
[$exit_gate findITerm B] connect $state2_n_net
[$exit_gate findITerm C] connect $state0_n_net
[$exit_gate findITerm D] connect $tms_n_net
[$exit_gate findITerm Y] connect $exit_net

[$hold_copy findITerm A] connect [lindex $kept_terms 0]
[$hold_copy findITerm B] connect $exit_net
[$hold_copy findITerm C] connect [lindex $kept_terms 1]
[$hold_copy findITerm D] connect $exit_net
[$hold_copy findITerm Y] connect $hold2_net

[$enable_copy findITerm A] connect $hold2_net
[$enable_copy findITerm Y] connect $load_net

foreach iterm $hold_moves {
  $iterm disconnect
  $iterm connect $hold2_net
}
foreach iterm $enable_moves {
  $iterm disconnect
  $iterm connect $load_net
}
set returned_nets {}
foreach iterm $enable_returns {
  lappend returned_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $enable_net
}
puts "edit: [llength $hold_moves] loads of [$hold_net getName] to [$hold2_net getName],\
  [llength $enable_moves] loads of [$enable_net getName] to [$load_net getName],\
  [llength $enable_returns] back to [$enable_net getName]"

set update_nets [lsort -unique [concat [list $hold_net $enable_net] $returned_nets \
  [lmap iterm $enable_moves {$iterm getNet}] [lmap iterm $hold_moves {$iterm getNet}] $kept_terms]]

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------
set touched [concat $reset_nets $tie_nets $update_nets [list $exit_net $hold2_net $load_net $state3_net $state2_n_net $state0_n_net $tms_n_net]]
set touched [lsort -unique $touched]
set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "touched nets: [llength $touched_names] ([join $touched_names { }])"

global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
detailed_route -output_drc $reports/9_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Fillers close what the new cells leave of their runs.
filler_placement $fill_masters
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set faults [check_supplies]
set open_wires [wiring_faults]
if {$open_wires > 0} {
  puts "Error: $open_wires wiring faults"
  incr faults
}
drt::check_drc -output_file $reports/9_eco_check_drc.rpt
incr faults [route_violations $reports/9_eco_check_drc.rpt]

# Every other cell is where it was, with its master. Added cells are the new
# cells and the fillers that close the rest of their runs.
set added {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend added $name
    if {[lsearch -exact $new_cells $name] < 0 && ![string match FILLER* [[$inst getMaster] getName]]} {
      puts "Error: cell $name was added"
      incr changed
    }
  } elseif {[dict get $start_places $name] ne [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "Error: cell $name was moved or resized"
    incr changed
  }
}
set removed {}
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
    if {[lsearch -exact $removed_fillers $name] < 0} {
      puts "Error: cell $name was removed"
      incr changed
    }
  }
}
puts "cells added: [llength $added] ([join $added { }])"
puts "cells removed: [llength $removed] ([join $removed { }])"
incr faults $changed

# ---------------------------------------------------------------------------
# Database, netlist and parasitics
# ---------------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches.
write_db  $build/9_final.odb
write_def $build/9_final.def
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fillers] $build/9_final.v

extract_parasitics -ext_model_file $rules
write_spef $build/9_final.spef
read_spef $build/9_final.spef
check_antennas -report_file $reports/9_eco_antenna.rpt
report_stage_timing 9_eco

# Slack before and after, and the nets that the edit touched
set channel [open $reports/9_eco_change.rpt w]
puts $channel [format "%-26s %10s %10s" "" before after]
foreach corner $repair_corners {
  puts $channel [format "%-26s %10.1f %10.1f" "setup WNS $corner (ps)" [dict get $slack_before $corner setup] [worst_slack -max -corner $corner]]
  puts $channel [format "%-26s %10.1f %10.1f" "hold WNS $corner (ps)" [dict get $slack_before $corner hold] [worst_slack -min -corner $corner]]
}
puts $channel [format "%-26s %10d" "packet flops rewired" [llength $packet_flops]]
puts $channel "cells added: [join [lsort $added] { }]"
puts $channel "cells removed: [join [lsort $removed] { }]"
puts $channel "nets rerouted: [join [lsort $touched_names] { }]"
close $channel
puts [exec cat $reports/9_eco_change.rpt]

if {$faults > 0} {
  exit 1
}

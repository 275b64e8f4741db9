# ===========================================================================
# top_clock_tree.tcl  Matched clock trunks from the spine to the slices
# ===========================================================================

# The slices' clock pins stand in a row on their south edges, one slice
# pitch apart, so a binary tree along the spine reaches every pin over equal
# wires through equal buffers. Each leaf of the tree feeds its slice's pin
# through one buffer and the spine's sinks under that slice through another,
# and the tree builder then works only below those spine buffers.

# A clock buffer at (x, y) um, driven by a net, driving a new net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_insts $inst
  lappend ::clock_trunk_nets $net
  return $net
}

# Repeaters at equal steps from x_from to x_to; returns the last one's net
proc trunk_path {name master input x_from x_to y segments} {
  set net $input
  for {set i 1} {$i <= $segments} {incr i} {
    set x [expr {$x_from + ($x_to - $x_from) * $i / double($segments)}]
    set net [clock_buffer ${name}_$i $master $x $y $net]
  }
  return $net
}

# Each half of the leaves gets a trunk to its own middle, and so on down to
# single leaves. Returns the net that reaches each leaf, in the leaves'
# order.
proc branch {name master input x leaves y step} {
  if {[llength $leaves] == 1} {
    return [list $input]
  }
  set half [expr {[llength $leaves] / 2}]
  set nets {}
  foreach side {0 1} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set segments [expr {max(1, int(ceil(abs($middle - $x) / $step - 0.01)))}]
    set end [trunk_path ${name}_$side $master $input $x $middle $y $segments]
    lappend nets {*}[branch ${name}_$side $master $end $middle $part $y $step]
  }
  return $nets
}

# Centre of an instance terminal in um
proc terminal_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Registers that take a clocked input port through buffers alone, by name,
# found by a walk of the netlist from the ports. Registers behind logic are
# left out: their hold is met by the logic, and setup is their limit.
proc input_registers {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A clock sink that feeds such registers: the register itself, or a clock
# gate most of whose registers are such
proc sink_takes_inputs {iterm registers} {
  if {[dict size $registers] == 0} {
    return 0
  }
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [dict exists $registers [$inst getName]]
  }
  set taking 0
  set total 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr total
      incr taking [dict exists $registers [[$load getInst] getName]]
    }
  }
  return [expr {$total > 0 && 2 * $taking > $total}]
}

# The tree of one clock port. The slices' pins named slice_pin are the
# leaves; every other sink of the port's net goes to the spine buffer of the
# nearest leaf. Returns the nets for the tree builder: the spine buffers'
# nets and the output nets of the clock gates on them.
proc build_clock_trunks {port slice_pin name y_trunk y_leaf {entry_registers {}}} {
  global clock_trunk_master clock_leaf_master clock_trunk_step
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]

  set slice_pins {}
  set spine_sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [[$iterm getMTerm] getName] eq $slice_pin} {
      lappend slice_pins [list [lindex [terminal_xy $iterm] 0] $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend spine_sinks $iterm
    }
  }
  set slice_pins [lsort -real -index 0 $slice_pins]
  set leaves [lmap pair $slice_pins { lindex $pair 0 }]
  foreach iterm [concat [lmap pair $slice_pins { lindex $pair 1 }] $spine_sinks] {
    $iterm disconnect
  }

  # Trunks
  set root_x [expr {([lindex $leaves 0] + [lindex $leaves end]) / 2.0}]
  set root [clock_buffer ${name}_root $clock_trunk_master $root_x $y_trunk $net]
  set leaf_nets [branch ${name}_trunk $clock_trunk_master $root $root_x $leaves $y_trunk $clock_trunk_step]

  # Spine sinks by nearest leaf. Sinks of the registers that take clocked
  # inputs form a group of their own, the entry group.
  set groups [dict create]
  foreach iterm $spine_sinks {
    set x [lindex [terminal_xy $iterm] 0]
    set best 0
    for {set k 1} {$k < [llength $leaves]} {incr k} {
      if {abs([lindex $leaves $k] - $x) < abs([lindex $leaves $best] - $x)} {
        set best $k
      }
    }
    set kind spine
    if {[sink_takes_inputs $iterm $entry_registers]} {
      set kind entry
    }
    dict lappend groups "$best $kind" $iterm
  }

  # Leaves
  set tree_nets {}
  for {set k 0} {$k < [llength $leaves]} {incr k} {
    set x [lindex $leaves $k]
    set leaf [lindex $leaf_nets $k]
    set pin_net [clock_buffer ${name}_slice_$k $clock_leaf_master $x $y_leaf $leaf]
    [lindex $slice_pins $k 1] connect $pin_net
    set group [dict create slice_pin [lindex $slice_pins $k 1] slice_driver ${name}_slice_$k]
    foreach kind {spine entry} offset {2.0 4.0} {
      dict set group ${kind}_driver ""
      dict set group ${kind}_registers {}
      if {![dict exists $groups "$k $kind"]} {
        continue
      }
      set spine_net [clock_buffer ${name}_${kind}_$k $clock_leaf_master [expr {$x + $offset}] $y_leaf $leaf]
      set ::clock_trunk_nets [lrange $::clock_trunk_nets 0 end-1]
      lappend tree_nets $spine_net
      set registers {}
      foreach iterm [dict get $groups "$k $kind"] {
        $iterm connect $spine_net
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set gated [[$inst findITerm GCLK] getNet]
          lappend tree_nets $gated
          foreach load [$gated getITerms] {
            if {[$load isInputSignal]} {
              lappend registers $load
            }
          }
        } else {
          lappend registers $iterm
        }
      }
      dict set group ${kind}_driver ${name}_${kind}_$k
      dict set group ${kind}_registers $registers
    }
    dict set ::clock_groups $name $k $group
  }
  return $tree_nets
}

# ---------------------------------------------------------------------------
# Balance against the slices
# ---------------------------------------------------------------------------
# Mean of the earliest and latest insertion delay that a slice's view gives
# for a clock pin, at a 20 ps edge
proc view_insertion {lib pin} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    regexp -start $at {values\("([^"]*)"\)} $text all row
    lappend delays [lindex [split $row ,] 3]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Midway between the early and late rising arrival at SS, in ps, as the
# slices' views give their insertion
proc pin_arrival {iterm} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 [sta::db_to_sta_pin $iterm]}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    puts "Error: no rising arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrival at each slice's registers (pin and view) and the mean arrival at
# each group of spine registers, in ps
proc clock_group_arrivals {name insertion} {
  set arrivals {}
  dict for {k group} [dict get $::clock_groups $name] {
    set slice [expr {[pin_arrival [dict get $group slice_pin]] + $insertion}]
    set values {}
    foreach kind {spine entry} {
      set registers [dict get $group ${kind}_registers]
      if {[llength $registers] == 0} {
        lappend values "" "" ""
        continue
      }
      set times [lmap iterm $registers { pin_arrival $iterm }]
      lappend values [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }
    dict set arrivals $k [list $slice {*}$values]
  }
  return $arrivals
}

# A buffer ahead of a driver's input, at the driver's place
proc delay_ahead {driver master count} {
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set input [$inst findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set feed [$input getNet]
    $feed setDoNotTouch 0
    [$input getInst] setDoNotTouch 0
    set name ${driver}_delay_[llength [lsearch -all -glob [lmap item [$block getInsts] { $item getName }] ${driver}_delay_*]]
    set box [$inst getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    $feed setDoNotTouch 1
    [$input getInst] setDoNotTouch 1
    set input [$buffer findITerm A]
  }
}

# Latest arrival over the slices and the spine groups of one trunk
proc latest_clock_group {name insertion} {
  set latest 0.0
  dict for {k values} [clock_group_arrivals $name $insertion] {
    lassign $values slice spine
    set latest [expr {max($latest, $slice, $spine eq "" ? 0.0 : $spine)}]
  }
  return $latest
}

# Slices and spine groups short of the target get whole delay buffers, as
# many as fit in the shortfall at step ps each, so that none passes the
# target while step is no less than a buffer's delay. Returns the buffers
# added and the delay that they gave, in ps.
proc balance_clock_groups {name insertion target master step advance} {
  set added 0
  set before [clock_group_arrivals $name $insertion]
  set moved {}
  dict for {k values} $before {
    set group [dict get $::clock_groups $name $k]
    foreach {kind side goal} [list slice 0 $target spine 1 $target entry 4 [expr {$target - $advance}]] {
      set arrival [lindex $values $side]
      if {$arrival eq "" || [dict get $group ${kind}_driver] eq ""} {
        continue
      }
      set count [expr {int(floor(($goal - $arrival) / $step))}]
      if {$count > 0} {
        delay_ahead [dict get $group ${kind}_driver] $master $count
        incr added $count
        lappend moved [list $k $side $count]
      }
    }
  }
  return [list $added $before $moved]
}

# Largest delay of one buffer seen over the moved items
proc delay_per_buffer {name insertion before moved} {
  estimate_parasitics -placement
  set after [clock_group_arrivals $name $insertion]
  set largest 0.0
  foreach item $moved {
    lassign $item k side count
    set change [expr {[lindex [dict get $after $k] $side] - [lindex [dict get $before $k] $side]}]
    set largest [expr {max($largest, $change / $count)}]
  }
  return $largest
}

proc report_clock_groups {name insertion channel} {
  puts $channel [format "%-14s %4s %10s %10s %10s %10s %10s %10s %10s" $name leaf slice spine_mean spine_min spine_max \
    entry_mean entry_min entry_max]
  dict for {k values} [clock_group_arrivals $name $insertion] {
    puts $channel [format "%-14s %4d %10s %10s %10s %10s %10s %10s %10s" "" $k {*}[lmap value $values { expr {$value eq "" ? "-" : [format %.1f $value]} }]]
  }
}

# ---------------------------------------------------------------------------
# Port budget references
# ---------------------------------------------------------------------------
# The register pins that the constraints name as each clock's reference,
# against the clock's mean arrival at every corner loaded, in ps
proc report_port_references {sdc file} {
  global repair_corners
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set out [open $file w]
  set largest 0.0
  puts $out [format "%-9s %-6s %9s %9s %7s  %s" clock corner mean pin gap reference]
  foreach {all clock pin} [regexp -all -inline {at_register\s+(\S+)\s+\{([^\}]+)\}} $text] {
    foreach corner $repair_corners {
      with_output_to_variable arrival {report_arrival -scene $corner -digits 3 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
        puts "Error: no arrival of $clock at $pin"
        exit 1
      }
      set mean [mean_clock_arrival $clock $corner]
      set at [expr {($early + $late) / 2.0}]
      puts $out [format "%-9s %-6s %9.1f %9.1f %7.1f  %s" $clock $corner $mean $at [expr {$at - $mean}] $pin]
      set largest [expr {max($largest, abs($at - $mean))}]
    }
  }
  close $out
  return $largest
}

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------
# Registers that a timed port reaches, or that reach one, through logic
# alone, by a walk of the netlist. Clock, reset and mode ports are left out,
# and clock gates, which are no registers, end a walk.
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[$master isSequential]} {
            if {![string match ICG* [$master getName]]} {
              dict set found [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              if {[$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# Each port register's arrival against its clock's mean at every corner
# loaded. Writes the registers furthest either side and returns the largest
# distance, in ps.
proc report_port_registers {ports file} {
  global repair_corners
  set block [ord::get_db_block]
  set means [dict create]
  set offsets [dict create]
  foreach name [dict keys [port_registers $ports]] {
    set inst [$block findInst $name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin [sta::db_to_sta_pin $iterm]
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    foreach corner $repair_corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $clock_pin}
      if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        continue
      }
      if {![dict exists $means "$clock $corner"]} {
        dict set means "$clock $corner" [mean_clock_arrival $clock $corner]
      }
      set offset [expr {($early + $late) / 2.0 - [dict get $means "$clock $corner"]}]
      dict lappend offsets "$clock $corner" [list $offset $name]
    }
  }
  set out [open $file w]
  puts $out [format "%-9s %-6s %9s %6s %9s  %-40s %9s  %s" clock corner mean count earliest register latest register]
  set largest 0.0
  dict for {key rows} $offsets {
    set rows [lsort -real -index 0 $rows]
    lassign [lindex $rows 0] early_offset early_name
    lassign [lindex $rows end] late_offset late_name
    puts $out [format "%-9s %-6s %9.1f %6d %9.1f  %-40s %9.1f  %s" {*}$key [dict get $means $key] [llength $rows] \
      $early_offset $early_name $late_offset $late_name]
    set largest [expr {max($largest, abs($early_offset), abs($late_offset))}]
  }
  close $out
  return $largest
}

# Registers on port paths more than the pull ahead of their clock's mean at
# SS get delay buffers right before their clock pins: one chain for all
# such registers of one clock net, as long as the least of their shortfalls
# asks, of BUFx4f where a chain drives more than four pins. Returns how many
# buffers.
proc pull_port_registers {ports pull master step} {
  set block [ord::get_db_block]
  set means [dict create]
  set early [dict create]
  foreach name [dict keys [port_registers $ports]] {
    set inst [$block findInst $name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    with_output_to_variable text {report_arrival -scene SS -digits 3 [sta::db_to_sta_pin $clock_pin]}
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock first last]} {
      continue
    }
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock SS]
    }
    set short [expr {[dict get $means $clock] - $pull - ($first + $last) / 2.0}]
    if {$short > 0} {
      dict lappend early [[$clock_pin getNet] getName] [list $short $clock_pin]
    }
  }
  set added 0
  dict for {net_name pins} $early {
    set least [tcl::mathfunc::min {*}[lmap pair $pins { lindex $pair 0 }]]
    set count [expr {int(ceil($least / $step))}]
    set loads [lmap pair $pins { sta::db_to_sta_pin [lindex $pair 1] }]
    set cell [expr {[llength $loads] > 4 ? "BUFx4f_ASAP7_75t_SL" : $master}]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -load_pins_on_diff_nets \
        -buffer_name port_clock_delay -net_name port_clock_delay_net]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      incr added
    }
  }
  return $added
}

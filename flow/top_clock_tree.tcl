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

# The tree of one clock port. The slices' pins named slice_pin are the
# leaves; every other sink of the port's net goes to the spine buffer of the
# nearest leaf. Returns the nets for the tree builder: the spine buffers'
# nets and the output nets of the clock gates on them.
proc build_clock_trunks {port slice_pin name y_trunk y_leaf} {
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

  # Spine sinks by nearest leaf
  set groups [dict create]
  foreach iterm $spine_sinks {
    set x [lindex [terminal_xy $iterm] 0]
    set best 0
    for {set k 1} {$k < [llength $leaves]} {incr k} {
      if {abs([lindex $leaves $k] - $x) < abs([lindex $leaves $best] - $x)} {
        set best $k
      }
    }
    dict lappend groups $best $iterm
  }

  # Leaves
  set tree_nets {}
  for {set k 0} {$k < [llength $leaves]} {incr k} {
    set x [lindex $leaves $k]
    set leaf [lindex $leaf_nets $k]
    set pin_net [clock_buffer ${name}_slice_$k $clock_leaf_master $x $y_leaf $leaf]
    [lindex $slice_pins $k 1] connect $pin_net
    dict set ::clock_groups $name $k [dict create registers {} \
      slice_pin [lindex $slice_pins $k 1] slice_driver ${name}_slice_$k spine_driver ""]
    if {![dict exists $groups $k]} {
      continue
    }
    set spine_net [clock_buffer ${name}_spine_$k $clock_leaf_master [expr {$x + 2.0}] $y_leaf $leaf]
    set ::clock_trunk_nets [lrange $::clock_trunk_nets 0 end-1]
    lappend tree_nets $spine_net
    set registers {}
    foreach iterm [dict get $groups $k] {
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
    dict set ::clock_groups $name $k [dict create registers $registers \
      slice_pin [lindex $slice_pins $k 1] slice_driver ${name}_slice_$k spine_driver ${name}_spine_$k]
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

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Arrival at each slice's registers (pin and view) and the mean arrival at
# each group of spine registers, in ps
proc clock_group_arrivals {name insertion} {
  set arrivals {}
  dict for {k group} [dict get $::clock_groups $name] {
    set slice [expr {[pin_arrival [dict get $group slice_pin]] + $insertion}]
    set registers [dict get $group registers]
    set spine ""
    set low ""
    set high ""
    if {[llength $registers] > 0} {
      set values [lmap iterm $registers { pin_arrival $iterm }]
      set spine [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
    }
    dict set arrivals $k [list $slice $spine $low $high]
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
proc balance_clock_groups {name insertion target master step} {
  set added 0
  set before [clock_group_arrivals $name $insertion]
  set moved {}
  dict for {k values} $before {
    lassign $values slice spine
    set group [dict get $::clock_groups $name $k]
    set count [expr {int(floor(($target - $slice) / $step))}]
    if {$count > 0} {
      delay_ahead [dict get $group slice_driver] $master $count
      incr added $count
      lappend moved [list $k 0 $count]
    }
    if {$spine ne ""} {
      set count [expr {int(floor(($target - $spine) / $step))}]
      if {$count > 0} {
        delay_ahead [dict get $group spine_driver] $master $count
        incr added $count
        lappend moved [list $k 1 $count]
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
  puts $channel [format "%-10s %4s %10s %10s %10s %10s" $name leaf slice spine_mean spine_min spine_max]
  dict for {k values} [clock_group_arrivals $name $insertion] {
    puts $channel [format "%-10s %4d %10s %10s %10s %10s" "" $k {*}[lmap value $values { expr {$value eq "" ? "-" : [format %.1f $value]} }]]
  }
}

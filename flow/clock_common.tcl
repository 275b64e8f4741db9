# ===========================================================================
# clock_common.tcl  Clock tree steps shared by both levels
# ===========================================================================

# The banks' clock pins leave the clock net before the tree is built, so
# that the tree builder does not put them on a macro tree of their own ahead
# of the registers. Returns the pins taken off, with their net.
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# True where a net is reached from the root net through buffers alone, so
# that no clock gate or inverter lies between.
proc ungated_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

# Each detached pin gets a buffer of its own, fed from the net that feeds the
# nearest ungated leaf of the register tree, so that the bank's clock
# arrives with the registers' (one buffer from that net, as theirs) and its
# pin load stays off the leaves. The buffer stands halfway between the
# leaf's buffer and the bank's pin, so that neither its input nor its output
# wire is long enough to slow the clock edge past its limit (placed at the
# bank, 78 ps at its input; beside the leaf, 94 ps at the bank). A leaf
# drives register clock pins and no further clock buffer.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    puts "Error: no cell $buffer_master for the banks' clock buffers"
    exit 1
  }
  set leaves {}
  foreach pair $detached {
    set root [lindex $pair 1]
    if {[dict exists $leaves $root]} {
      continue
    }
    set found {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set to_registers 0
      set to_buffers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [[$iterm getInst] getMaster]
        if {[$load isSequential]} {
          incr to_registers
        } elseif {[string match BUF* [$load getName]]} {
          incr to_buffers
        }
      }
      if {$to_registers > 0 && $to_buffers == 0 && [ungated_from $net $root]} {
        lappend found $net
      }
    }
    if {[llength $found] == 0} {
      puts "Error: the tree of $root has no ungated leaf to take the banks' clock pins"
      exit 1
    }
    dict set leaves $root $found
  }
  set report {}
  set count 0
  foreach pair $detached {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 0
    foreach net [dict get $leaves $root] {
      lassign [[$net getFirstOutput] getAvgXY] ok nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    # The net that feeds the chosen leaf's buffer
    set leaf_buffer [[$best getFirstOutput] getInst]
    set feed "NULL"
    foreach leaf_pin [$leaf_buffer getITerms] {
      if {[$leaf_pin isInputSignal]} {
        set feed [$leaf_pin getNet]
      }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_bank_$count]
    set net [odb::dbNet_create $block clknet_bank_$count]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    lassign [[$leaf_buffer findITerm A] getAvgXY] ok lx ly
    $buffer setLocation [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]
    $buffer setPlacementStatus PLACED
    lappend report [list [[$iterm getInst] getName] [$feed getName] $best_distance]
    incr count
  }
  return $report
}

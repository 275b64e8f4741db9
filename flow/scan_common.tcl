# ===========================================================================
# scan_common.tcl  Scan swap and stitching steps of both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# Flops and domains
# ---------------------------------------------------------------------------
# A flop's domain is the port that its clock comes from, through buffers,
# inverters and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Each DFFHQN on one of the clocks becomes the SDFH of the same drive and
# threshold, under its name and on its nets, with its scan enable on the
# enable net. The instance is made anew, because odb's swapMaster refuses a
# master with other pins. Returns each new flop with its clock port.
proc swap_scan_flops {clocks enable} {
  global db block
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $clocks} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    lappend flops [list $inst $root]
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------------------
proc is_sync_first {inst} {
  return [regexp $::sync_first_stage [$inst getName]]
}

# The flop that a first stage drives, directly or through one inverter or
# buffer
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      return $load
    }
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D"} {
          return [$next getInst]
        }
      }
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc lockup {name root from x y} {
  global db block scan_lockup
  set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] $name]
  [$latch findITerm CLK] connect [[$block findBTerm $root] getNet]
  [$latch findITerm D] connect $from
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# The flops of one segment follow the net previous in order, and a lockup
# latch on the segment's clock ends it. Returns the latch.
proc stitch_segment {name root insts previous} {
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set last [lindex $insts end]
  if {[is_sync_first $last]} {
    puts "Error: segment $name ends on the synchronizer stage [$last getName]"
    exit 1
  }
  lassign [centre $last] x y
  return [lockup $name $root $previous $x $y]
}

# Segments of other clocks go in the middle of the core clock's flops, so
# that every chain starts and ends on the core clock, in step with the scan
# ports. The cut moves on past a synchronizer's first stage.
proc surround {core_root core_order others} {
  if {[llength $others] == 0} {
    return [list [list $core_root $core_order]]
  }
  set cut [expr {[llength $core_order] / 2}]
  while {$cut < [llength $core_order] - 1 && [is_sync_first [lindex $core_order [expr {$cut - 1}]]]} {
    incr cut
  }
  return [list [list $core_root [lrange $core_order 0 [expr {$cut - 1}]]] {*}$others \
    [list $core_root [lrange $core_order $cut end]]]
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# Sinks are halved by the longer side of their box until a buffer's share
# is reached, and each level is buffered again up to the port. Its nets are
# kept from the placer's repairs, which would otherwise rebuild the tree;
# its buffers may still be sized.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

# Block pins count as sinks at their own place, flops at their centre.
# Returns the number of buffer levels.
proc build_enable_tree {enable buffer_master fanout} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$enable getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [centre [$iterm getInst]] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  set level 0
  set tree {}
  while {[llength $sinks] > $fanout} {
    set buffers {}
    set index 0
    foreach group [split_sinks $sinks $fanout] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name "scan_enable_${level}_$index"
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      [$buffer findITerm A] connect $enable
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $net
      lappend buffers [list [$buffer findITerm A] $x $y]
      incr index
    }
    set sinks $buffers
    incr level
  }
  foreach object $tree {
    $object setDoNotTouch 1
  }
  return $level
}

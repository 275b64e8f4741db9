# ===========================================================================
# scan.tcl  Scan flop swap, chain stitching and scan enable tree
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_common.tcl]

read_kit
read_db $build/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
# Every flop of the slice runs on a scan clock, so none may stay unswapped.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops [swap_scan_flops $scan_clocks $scan_enable]

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  puts "Error: flops without a scan twin: $plain"
  exit 1
}
global_connect

# Constraints are read on the swapped flops, so that their pins keep the
# exceptions.
read_constraints

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------
set domains [dict create]
foreach item $flops {
  lassign $item inst root
  dict lappend domains $root $inst
}
if {![dict exists $domains clk]} {
  puts "Error: no flop on clk"
  exit 1
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on it and its output feeds nothing else.
set follower [dict create]
dict for {root insts} $domains {
  foreach inst $insts {
    if {[is_sync_first $inst]} {
      set second [second_stage $inst]
      if {$second eq "" || [lsearch -exact $insts $second] < 0} {
        puts "Error: no second stage on $root found for [$inst getName]"
        exit 1
      }
      dict set follower $inst $second
    }
  }
}
set seconds [dict values $follower]
dict for {root insts} $domains {
  set kept {}
  foreach inst $insts {
    if {[lsearch -exact $seconds $inst] < 0} {
      lappend kept $inst
    }
  }
  dict set domains $root $kept
}

# Flops run west to east in columns, snaking up and down, so that each
# chain goes from its scan_in pin to its scan_out pin.
proc snake {insts column} {
  global follower
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set col [expr {int($x / $column)}]
    set key [expr {$col % 2 ? -$y : $y}]
    lappend keyed [list $col $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  return $order
}

proc by_height {a b} {
  expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}

set column [expr {round($scan_column_width * $dbu)}]
set total  [llength $flops]
set share  [expr {double($total) / $scan_chains}]
set core_flops [lsort -command by_height [dict get $domains clk]]

# Flops of other clocks join the chain nearest to them, in a segment with
# its own lockup latch.
set lead [dict create]
dict for {root insts} $domains {
  if {$root eq "clk"} {
    continue
  }
  set sum 0
  foreach inst $insts {
    incr sum [lindex [centre $inst] 1]
  }
  set mean [expr {$sum / [llength $insts]}]
  set below 0
  foreach inst $core_flops {
    if {[lindex [centre $inst] 1] >= $mean} {
      break
    }
    incr below
  }
  dict lappend lead [expr {min($scan_chains - 1, int($below / $share))}] $root
}

# Core flops fill each chain up to an equal share, lowest band first.
set chains {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set length [expr {int(round(($k + 1) * $share)) - int(round($k * $share))}]
  set segments {}
  if {[dict exists $lead $k]} {
    foreach root [dict get $lead $k] {
      set segment [snake [dict get $domains $root] $column]
      set length [expr {$length - [llength $segment]}]
      lappend segments [list $root $segment]
    }
  }
  set count 0
  set end $start
  while {$end < [llength $core_flops] && ($count < $length || $k == $scan_chains - 1)} {
    incr count [expr {[dict exists $follower [lindex $core_flops $end]] ? 2 : 1}]
    incr end
  }
  set core [snake [lrange $core_flops $start [expr {$end - 1}]] $column]
  set start $end
  lappend chains [surround clk $core $segments]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Buffers and ties left without loads go, back along their inputs.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

set record [open $build/4_scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock\tinverted"
for {set k 0} {$k < $scan_chains} {incr k} {
  set previous [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
  set position 0
  set inverted 0
  set segments [lindex $chains $k]
  for {set s 0} {$s < [llength $segments]} {incr s} {
    # Lockup latch behind every segment, the last one driving scan_out
    lassign [lindex $segments $s] root insts
    set latch [stitch_segment "scan_lockup_${k}_$s" $root $insts $previous]
    foreach inst $insts {
      puts $record "$k\t$position\t[$inst getName]\t$root\t$inverted"
      set inverted [expr {!$inverted}]
      incr position
    }
    puts $record "$k\t$position\t[$latch getName]\t$root\t$inverted"
    incr position
    if {$s < [llength $segments] - 1} {
      set previous [output_net $latch Q]
      continue
    }

    # The RTL ties scan_out low: its driver goes and the latch drives the port.
    set port_net [[$block findBTerm "$scan_out_port\[$k\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        remove_unloaded [$iterm getInst]
      }
    }
    [$latch findITerm Q] connect $port_net
  }
}
close $record

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
set level [build_enable_tree $scan_enable $scan_enable_buffer $scan_enable_fanout]
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $reports/4_scan.rpt w]
puts $report [format "%-8s %8s  %s" chain length "last flop"]
for {set k 0} {$k < $scan_chains} {incr k} {
  set count 0
  foreach segment [lindex $chains $k] {
    incr count [llength [lindex $segment 1]]
  }
  puts $report [format "%-8d %8d  %s" $k $count [[lindex [lindex [lindex $chains $k] end] 1 end] getName]]
}
puts $report "scan flops $total, scan enable buffers on $level levels"
close $report

write_stage 4_scan

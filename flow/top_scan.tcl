# ===========================================================================
# top_scan.tcl  Spine scan flops and chain segments ahead of the slices
# ===========================================================================

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] scan_common.tcl]

read_kit
read_db $build/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
# The TAP keeps its flops, which reset asynchronously and stay off the
# chains.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops [swap_scan_flops $scan_clocks $scan_enable]
global_connect

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------
read_constraints
global_placement -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------
# A synchronizer's first stage travels with its second stage, so that no
# segment ends on it.
set follower [dict create]
foreach item $flops {
  set inst [lindex $item 0]
  if {[is_sync_first $inst]} {
    set second [second_stage $inst]
    if {$second eq ""} {
      puts "Error: no second stage found for [$inst getName]"
      exit 1
    }
    dict set follower $inst $second
  }
}
set seconds [dict values $follower]

# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------
# The spine is cut into horizontal bands, one a chain. A segment runs east
# over every other flop of its band and comes back west over the others,
# so that it starts and ends at the west end, by scan_in and slice 0.
set domains [dict create]
foreach item $flops {
  lassign $item inst root
  if {[lsearch -exact $seconds $inst] < 0} {
    dict lappend domains $root $inst
  }
}

proc loop_order {insts} {
  global follower
  set keyed [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]]
  set out  {}
  set back {}
  for {set i 0} {$i < [llength $keyed]} {incr i} {
    if {$i % 2 == 0} {
      lappend out [lindex $keyed $i 1]
    } else {
      set back [linsert $back 0 [lindex $keyed $i 1]]
    }
  }
  set order {}
  foreach inst [concat $out $back] {
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  return $order
}

# Core flops go by height into equal bands. Flops of other clocks join the
# chain of the band nearest to them, in a segment with its own lockup latch.
set core_flops [lsort -integer -index 0 [lmap inst [dict get $domains clk] { list [lindex [centre $inst] 1] $inst }]]
set share [expr {double([llength $core_flops]) / $scan_chains}]
set others [dict create]
dict for {root insts} $domains {
  if {$root eq "clk"} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [centre $inst] 1 }]] / double([llength $insts])}]
  set below [llength [lmap item $core_flops { expr {[lindex $item 0] < $mean ? 1 : [continue]} }]]
  set k [expr {min($scan_chains - 1, int($below / $share))}]
  dict lappend others $k [list $root [loop_order $insts]]
}
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set band [lmap item [lrange $core_flops [expr {int(round($k * $share))}] [expr {int(round(($k + 1) * $share)) - 1}]] { lindex $item 1 }]
  set lead [expr {[dict exists $others $k] ? [dict get $others $k] : {}}]
  lappend chains [surround clk [loop_order $band] $lead]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
set first_slice [lindex [slices] 0]
set record [open $build/4_scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
for {set k 0} {$k < $scan_chains} {incr k} {
  # The port drives slice 0 in the netlist, and the segment goes between.
  set previous [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
  set slice_in [$first_slice findITerm "$scan_in_port\[$k\]"]
  if {[$slice_in getNet] ne $previous} {
    puts "Error: $scan_in_port\[$k\] does not drive slice 0"
    exit 1
  }
  $slice_in disconnect

  set position 0
  set segments [lindex $chains $k]
  for {set s 0} {$s < [llength $segments]} {incr s} {
    lassign [lindex $segments $s] root insts
    set latch [stitch_segment "scan_lockup_${k}_$s" $root $insts $previous]
    foreach inst $insts {
      puts $record "$k\t$position\t[$inst getName]\t$root"
      incr position
    }
    puts $record "$k\t$position\t[$latch getName]\t$root"
    set previous [output_net $latch Q]
    incr position
  }
  $slice_in connect $previous
}
close $record
global_connect

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# The spine's scan flops and the slices' scan_en pins share one tree from
# the port, as inside a slice.
set levels [build_enable_tree $scan_enable $scan_enable_buffer $scan_enable_fanout]
# The tree's nets run along the 1 mm spine, some too far for one buffer's
# edge, so repair may add buffers on them; the tree's own buffers stay.
foreach net [$block getNets] {
  if {[regexp {^scan_enable_[0-9]+_[0-9]+_net$} [$net getName]]} {
    $net setDoNotTouch 0
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
}
global_connect
detailed_placement

set report [open $reports/4_scan.rpt w]
puts $report [format "%-26s %8d" "scan flops" [llength $flops]]
dict for {root insts} $domains {
  puts $report [format "%-26s %8d" "  on $root" [expr {[llength $insts] + [llength [lmap inst $insts { expr {[dict exists $follower $inst] ? 1 : [continue]} }]]}]]
}
puts $report [format "%-26s %8d" "chains" $scan_chains]
puts $report [format "%-26s %8d" "scan enable tree levels" $levels]
close $report

write_stage 4_scan

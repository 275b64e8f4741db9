# ===========================================================================
# channel_width.tcl  Channels between neighbouring slices at the top
# ===========================================================================

set check [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] layout.tcl]

set widest_allowed 12.0

if {$level ne "smp_top"} {
  unable "the target is the top's, not that of $level"
}
set block [read_layout]
if {[file extension $design] eq ".v"} {
  unable "a netlist has no placement: give the database or DEF"
}

# ---------------------------------------------------------------------------
# Slices from west to east
# ---------------------------------------------------------------------------
set slices {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "smp_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] < 2} {
  unable "[llength $slices] slices placed, so there is no channel"
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# A channel spans the gap between two neighbours over the height that both
# share. The end columns beside the first and last slices hold the bus
# stages and are not channels.
set channels {}
for {set k 1} {$k < [llength $slices]} {incr k} {
  lassign [lindex $slices [expr {$k - 1}]] west_left west_low west_right west_high west_name
  lassign [lindex $slices $k]               east_left east_low east_right east_high east_name
  lappend channels [list $west_right [expr {max($west_low, $east_low)}] $east_left [expr {min($west_high, $east_high)}] \
    "$west_name to $east_name"]
}

set widths {}
set too_wide {}
foreach channel $channels {
  lassign $channel left bottom right top name
  set width [um [expr {$right - $left}]]
  lappend widths [format %.3f $width]
  if {$width > $widest_allowed + 1e-6 || $width < 0} {
    lappend too_wide [format "%s %.3f um" $name $width]
  }
}

set inside {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel left bottom right top name
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend inside "[$inst getName] ($name)"
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "  channel widths (um): $widths"
set widest [tcl::mathfunc::max {*}$widths]
item width [expr {[llength $too_wide] == 0}] \
  [format "widest %.3f um (%g um at most)%s" $widest $widest_allowed [expr {[llength $too_wide] ? ": [join $too_wide {; }]" : ""}]]
item cells [expr {[llength $inside] == 0}] \
  "[llength $inside] cells in a channel[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"

summary [format "widest of %d channels %.3f um (%g um at most), %d cells in them, in %s" \
  [llength $channels] $widest $widest_allowed [llength $inside] $design]

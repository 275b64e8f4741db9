# ===========================================================================
# hold_buffers.tcl  Hold buffers of the top against release 1.1's count
# ===========================================================================

set check [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] layout.tcl]

# Release 1.1 had 8,286 hold buffers at the top; release 1.2 allows half.
set most_allowed 4100

if {$level ne "smp_top"} {
  unable "the target is the top's, not that of $level"
}
set block [read_layout]

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
# Every hold repair of the flow names its buffers hold: the tool's repairs
# holdN, the routed stage's own hold_routeN. Release 1.1's count was taken
# the same way.
set by_stage [dict create tree 0 routed 0]
set other_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    dict incr by_stage tree
  } elseif {[regexp {^hold_route[0-9]*$} $name]} {
    dict incr by_stage routed
  } else {
    lappend other_names $name
  }
  # Buffers and the kit's hold cells
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend other_names "$name ([[$inst getMaster] getName])"
  }
}
set count [expr {[dict get $by_stage tree] + [dict get $by_stage routed]}]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
item count [expr {$count <= $most_allowed}] \
  [format "%s hold buffers (%s holdN from the tool's repairs, %s hold_routeN from the routed stage), %s at most" \
    [thousands $count] [thousands [dict get $by_stage tree]] [thousands [dict get $by_stage routed]] [thousands $most_allowed]]
item names [expr {[llength $other_names] == 0}] \
  "[llength $other_names] cells named hold that are no buffer or hold cell[expr {[llength $other_names] ? ": [lrange $other_names 0 4]" : ""}]"

summary [format "%s hold buffers (%s at most) in %s" [thousands $count] [thousands $most_allowed] $design]

# ===========================================================================
# slvt_share.tcl  SLVT share of a level's own cells
# ===========================================================================

set check [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] layout.tcl]

set limit 28.0
set block [read_layout]

# ---------------------------------------------------------------------------
# Count by threshold
# ---------------------------------------------------------------------------
# Banks and slices are counted at their own level, not here.
set counts  [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $unknown]}]
if {$cells == 0} {
  unable "$design holds no standard cells"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set share [expr {100.0 * [dict get $counts SL] / $cells}]
foreach vt {L R SL} {
  puts [format "  %-4s %8d cells %6.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
item flavour [expr {[llength $unknown] == 0}] \
  "[llength $unknown] cells of no known threshold[expr {[llength $unknown] ? ": [lrange [lsort -unique $unknown] 0 4]" : ""}]"
item share [expr {$share <= $limit}] [format "%.1f%% SLVT (%g%% at most)" $share $limit]

summary [format "%.1f%% of %s cells are SLVT (%g%% at most), taps, fill and decaps not counted, in %s" \
  $share [thousands $cells] $limit $design]

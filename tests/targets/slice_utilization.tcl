# ===========================================================================
# slice_utilization.tcl  Routed slice cell area over its free core
# ===========================================================================

set check [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] layout.tcl]

# The band that the specification sets around the 50% target once routed
set low  45.0
set high 55.0

if {$level ne "smp_slice"} {
  unable "the target is the slice's, not that of $level"
}
set block [read_layout]
if {[file extension $design] eq ".v"} {
  unable "a netlist has no core: give the database or DEF"
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------
set cells     0
set cell_area 0.0
set macros    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The core is the rows, which are cut around the banks, together with the
# banks, which stand flush with its north and south edges.
set boxes [concat [lmap row [$block getRows] { $row getBBox }] [lmap inst $macros { $inst getBBox }]]
if {[llength $boxes] == 0} {
  unable "$design has no rows"
}
set core_width  [um [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]]
set core_height [um [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]]

set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}

# Hard blockages close the pin channels. Soft ones still take cells.
set closed_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set closed_area [expr {$closed_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}

set free_area [expr {$core_width * $core_height - $macro_area - $closed_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts [format "  core          %10.1f um2 (%.3f x %.3f um)" [expr {$core_width * $core_height}] $core_width $core_height]
puts [format "  banks         %10.1f um2 (%d)" $macro_area [llength $macros]]
puts [format "  closed        %10.1f um2" $closed_area]
puts [format "  free          %10.1f um2" $free_area]
puts [format "  cells         %10.1f um2 (%d)" $cell_area $cells]
item band [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (%g to %g%%)" $utilization $low $high]

summary [format "%.1f%% of %s um2 free core (%g to %g%%), taps, fill and decaps not counted, in %s" \
  $utilization [thousands [expr {round($free_area)}]] $low $high $design]

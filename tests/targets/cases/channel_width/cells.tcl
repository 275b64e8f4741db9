# ===========================================================================
# cells.tcl  Case: a buffer moved into the first channel
# ===========================================================================

set block [ord::get_db_block]
set west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smp_slice" && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
set box [$west getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 2 * [$block getDbUnitsPerMicron]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}

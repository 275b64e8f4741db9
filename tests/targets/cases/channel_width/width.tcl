# ===========================================================================
# width.tcl  Case: the last slice moved 5 um east
# ===========================================================================

set east ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "smp_slice" && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
    set east $inst
  }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 5 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y

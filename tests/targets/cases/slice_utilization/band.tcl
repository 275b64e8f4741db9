# ===========================================================================
# band.tcl  Case: half of the slice's cells removed
# ===========================================================================

set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set seen 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [incr seen] % 2 == 0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

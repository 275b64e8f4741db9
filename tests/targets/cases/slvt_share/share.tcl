# ===========================================================================
# share.tcl  Case: a third of the cells swapped to SLVT
# ===========================================================================

set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base] || [incr seen] % 3} {
    continue
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
  }
}

# ===========================================================================
# count.tcl  Case: 4,200 more hold buffers
# ===========================================================================

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 4200} {incr i} {
  odb::dbInst_create $block $master hold_route9[format %05d $i]
}

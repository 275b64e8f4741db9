# ===========================================================================
# pins.tcl  Case: one request pin moved along the north edge
# ===========================================================================

set block [ord::get_db_block]
set bterm [$block findBTerm {req_data[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set dx [expr {2 * [$block getDbUnitsPerMicron]}]
    set moved [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$moved
  }
}

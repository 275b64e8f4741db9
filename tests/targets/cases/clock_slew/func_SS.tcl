# ===========================================================================
# func_SS.tcl  Case: the clock buffers and gates swapped to RVT
# ===========================================================================

# RVT is the kit's slowest flavour. The twins share their footprint and
# pins, so the routed wires still reach them.
foreach inst [[ord::get_db_block] getInsts] {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^(\w+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  }
}

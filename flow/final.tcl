# ===========================================================================
# final.tcl  Final database, DEF and netlist of a level
# ===========================================================================

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/8_eco.odb

write_db  $build/9_final.odb
write_def $build/9_final.def
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fillers] $build/9_final.v

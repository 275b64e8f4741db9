# ===========================================================================
# estimate.tcl  Placement-estimated parasitics of one level
# ===========================================================================

set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# Wire estimates need no timing views beyond the cells of the level.
foreach flavour {LVT RVT SLVT} {
  dict for {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ESTIMATE_DB)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# ===========================================================================
# synth.tcl  Slice synthesis at the ASAP7 slow corner
# ===========================================================================

set top      $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out      $::env(SYNTH_DIR)
set reports  $::env(REPORT_DIR)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Standard cells come first because the first library sets the units (ps, fF).
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $tag]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells without a scan twin, latches and the platform's congestion bars stay
# out. ICGx1 stays usable for the instantiated gates. The asynchronous-reset
# and falling-edge flops stay usable for the TAP, which is not scanned; no
# other RTL infers them.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DHLx*_* DLLx*_*
  SDFH* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ---------------------------------------------------------------------------
# Design and rules
# ---------------------------------------------------------------------------
# Blocks hardened apart (the slices of the top) stay black boxes.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that sign-off's register
# check and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A higher leakage price steers away from SLVT, held to 28% of cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis aims past the layout's late derate, which leaves room for the
# wires and repairs that layout adds.
set_timing_derate -late $::env(SYNTH_LATE_DERATE)

# The reset ports reach other registers only through the synchronizers'
# test bypass, which the constraints shut by holding test_mode at 0. gatesyn
# carries no case value through logic, so those paths are cut here and the
# ports keep their bound to the synchronizers' first stages alone.
set reset_ports [get_ports -quiet {rst_n fsw_rst_n ring_rst_n}]
if {[llength $reset_ports] > 0} {
  set first_stages [get_cells -quiet {*.meta_n*}]
  set_false_path -from $reset_ports -to [delete_from_list [all_registers] $first_stages]
}

# Instantiated clock gates stay, also where an enable is constant, and so
# do the reset synchronizers' bypass muxes, which would otherwise be folded
# into the gating of every register they reset.
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
set bypass [get_cells -hierarchical -quiet {*u_bypass_inv *u_bypass_mux}]
if {[llength $bypass] > 0} {
  set_dont_touch $bypass
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
file delete -force $out/1_synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_stages

write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_results                      > $reports/1_synth_results.rpt
report_cell_usage                   > $reports/1_synth_cells.rpt
report_estimate -path_count 4       > $reports/1_synth_estimate.rpt
report_checks -path_count 20        > $reports/1_synth_checks.rpt
report_self_check                   > $reports/1_synth_self_check.rpt

# Threshold mix from the written netlist
set counts [dict create L 0 R 0 SL 0]
set area   [dict create L 0.0 R 0.0 SL 0.0]
set total  0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    continue
  }
  dict incr counts $vt
  dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
  incr total
}
set summary [open $reports/1_synth_vt.rpt w]
puts $summary [format "%-6s %8s %7s %12s" vt cells share area_um2]
foreach vt {L R SL} {
  set share [expr {$total > 0 ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
  puts $summary [format "%-6s %8d %6.1f%% %12.2f" $vt [dict get $counts $vt] $share [dict get $area $vt]]
}
puts $summary [format "%-6s %8d" total $total]
close $summary

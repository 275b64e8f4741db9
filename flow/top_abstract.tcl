# ===========================================================================
# top_abstract.tcl  Slice abstract and timing views for the top
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set views    $::env(SLICE_VIEWS)
set slice_db $::env(SLICE_DB)
set sdc_file $::env(SLICE_SDC)
set corner   $::env(SLICE_CORNER)
set role     [dict get {SS slow TT typical FF fast} $corner]

set_thread_count $::env(THREADS)
file mkdir $views

# ---------------------------------------------------------------------------
# Slice at one corner
# ---------------------------------------------------------------------------
# One corner is loaded in each session, so that the view keeps that corner's
# clock to output delays.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach tag {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $slice_db

# The view is written without the outside drivers, because the timing
# model would count the clock port's driver into every arc. It is timed in
# the functional mode with the test inputs held as sign-off holds them, so
# that the reset bypass adds no arcs from the resets to the outputs.
set ::SIGNOFF_MODE func
set text [read [set channel [open $sdc_file]]]
close $channel
set channel [open $views/smp_slice_view_$role.sdc w]
puts $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $channel
tee -variable messages [list read_sdc $views/smp_slice_view_$role.sdc]
if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $messages]} {
  puts "Error: constraints match nothing in $sdc_file"
  exit 1
}
source $platform/setRC.tcl

# A routed slice is timed with its built trees on extracted wires, a placed
# one with ideal clocks on estimated wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $views/smp_slice_view_$role.sdc
  set_propagated_clock [all_clocks]
  # The timer sees extracted wires only once they are read back.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/smp_slice_$role.spef
  read_spef $views/smp_slice_$role.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts a source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name smp_slice_$role $views/smp_slice_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smp_slice.lef
}

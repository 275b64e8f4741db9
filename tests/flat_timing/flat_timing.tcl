# ===========================================================================
# flat_timing.tcl  Top and slices timed flat, one mode and corner
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set clocks   $::env(FLAT_CLOCKS)
set wires    $::env(FLAT_PARASITICS)
set reports  $::env(FLAT_REPORTS)
set depth    $::env(FLAT_PATHS)
set started  [clock milliseconds]

if {$clocks ni {propagated ideal} || $wires ni {extracted estimated}} {
  puts "Error: FLAT_CLOCKS is propagated or ideal, FLAT_PARASITICS extracted or estimated"
  exit 2
}
set_thread_count $::env(THREADS)
file mkdir $reports
file delete $reports/summary.tsv

# ---------------------------------------------------------------------------
# Libraries at one corner
# ---------------------------------------------------------------------------
# The kit holds two releases of some groups at FF. Sign-off reads these.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
  }
}

# The banks have one typical view, read at every corner and derated below.
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
if {![link_design -hier $::env(FLAT_TOP) -no_black_boxes]} {
  puts "Error: a cell of the netlists has no timing view"
  exit 1
}

set slices [get_cells -filter "ref_name == $::env(FLAT_SLICE)"]
if {[llength $slices] == 0} {
  puts "Error: $::env(FLAT_TOP) holds no $::env(FLAT_SLICE)"
  exit 1
}
set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]
puts "flat: [llength $slices] slices, [llength [get_cells -hierarchical *]] instances"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set top_spef   $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)

# Both levels' files must name nets with the netlists' divider.
foreach file [list $top_spef $slice_spef] {
  set channel [open $file]
  set divider ""
  while {$divider eq "" && [gets $channel line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider ne "/"} {
    puts "Error: $file has the divider '$divider', not '/'"
    exit 1
  }
}

proc read_parasitics {} {
  global top_spef slice_spef slice_names
  read_spef $top_spef
  foreach name $slice_names {
    read_spef -path $name $slice_spef
  }
}
read_parasitics

# ---------------------------------------------------------------------------
# Top constraints of the mode
# ---------------------------------------------------------------------------
set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE   [dict get {SS slow TT typical FF fast} $corner]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# ---------------------------------------------------------------------------
# Slice constraints that the top cannot name
# ---------------------------------------------------------------------------
# Typical-only bank views take 10%, as in the slice's own files.
set banks [get_lib_cells [lmap macro $::env(MACROS) { string cat */ $macro }]]
set_timing_derate -cell_delay -early 0.90 $banks
set_timing_derate -cell_delay -late  1.10 $banks

# Each slice holds its registered BIST select by case analysis. The flops
# have only QN, so 1 is the sample path and 0 the BIST engine.
set bank_select_qn [get_pins -of_objects [get_cells -hierarchical *bank_array.select*] -filter "direction == output"]
if {[llength $bank_select_qn] != [llength $slices]} {
  puts "Error: [llength $bank_select_qn] bank select outputs for [llength $slices] slices"
  exit 1
}
set_case_analysis [dict get {func 1 shift 1 bist 0} $mode] $bank_select_qn

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled      1

# The SDC asked for clock arrivals, after which the timer keeps each net's
# reduced model. Reading the files again brings the final loads in. The
# layout tool replaces the earlier values, but OpenSTA's sta adds a second
# read_spef -path to the first and doubles the slices' wires.
read_parasitics

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend unannotated [get_full_name $net]
  }
}
set channel [open $reports/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel

with_output_to_variable text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# Times in ps. A side with no path at all reads "none" and fails.
proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  return [format %.2f [expr {$seconds * 1e12}]]
}

set boundary [get_pins -of_objects $slices]

# Level of a pin: the slice whose instance holds it, else the top
proc level {name} {
  global slice_names
  foreach slice $slice_names {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return top
}

# Worst paths of one side as rows: slack, start level, end level, start, end
proc worst_paths {side count args} {
  set rows {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack {*}$args] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    lappend rows [list [format %.2f [get_property $path slack]] [level $start] [level $end] $start $end]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set figures [dict create]
set paths   {}
foreach {side word} {max setup min hold} {
  dict set figures ${word}_wns     [ps [sta::worst_slack_cmd $side]]
  dict set figures ${word}_tns     [ps [sta::total_negative_slack_cmd $side]]
  dict set figures ${word}_failing [sta::endpoint_violation_count $side]

  set between [worst_paths $side 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  dict set figures registers_${word}_wns none
  if {[llength $between] > 0} {
    dict set figures registers_${word}_wns [lindex $between 0 0]
  }

  set resets [get_ports -quiet {rst_n fsw_rst_n ring_rst_n trst_n}]
  set from_resets [worst_paths $side 1 -from $resets]
  dict set figures resets_${word}_wns none
  if {[llength $from_resets] > 0} {
    dict set figures resets_${word}_wns [lindex $from_resets 0 0]
  }

  set crossing [worst_paths $side $depth -through $boundary]
  dict set figures boundary_${word}_wns none
  if {[llength $crossing] > 0} {
    dict set figures boundary_${word}_wns [lindex $crossing 0 0]
  }
  foreach row [worst_paths $side $depth] {
    lappend paths [list $word {*}$row]
  }
  foreach row $crossing {
    lappend paths [list boundary_$word {*}$row]
  }

  report_checks -path_delay $side -group_path_count $depth -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $reports/$word.rpt
  report_checks -path_delay $side -group_path_count $depth -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 -through $boundary > $reports/boundary_$word.rpt
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# Every endpoint is judged: paths between registers inside a level or
# across the hierarchy, the resets' bounds, and the clocked ports' budgets,
# which count from the top's named reference registers, as at the top.
# Hold must also keep the margin that the run is given, in ps.
set reasons {}
set least [dict create setup 0.0 hold $::env(FLAT_HOLD_MARGIN)]
foreach word {setup hold} {
  set worst [dict get $figures ${word}_wns]
  if {$worst eq "none" || $worst < [dict get $least $word]} {
    lappend reasons $word
  }
}
if {$wires eq "extracted" && [llength $unannotated] > 0} {
  lappend reasons unannotated
}
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
set seconds [expr {([clock milliseconds] - $started) / 1000}]

set channel [open $reports/paths.tsv w]
puts $channel [join {check slack_ps start_level end_level startpoint endpoint} \t]
foreach row $paths {
  puts $channel [join $row \t]
}
close $channel

# The summary is written last, so that a run which stops leaves none.
dict set figures mode          $mode
dict set figures corner        $corner
dict set figures clocks        $clocks
dict set figures parasitics    $wires
dict set figures unannotated   [llength $unannotated]
dict set figures unconstrained $unconstrained
dict set figures seconds       $seconds
dict set figures verdict       $verdict
dict set figures reasons       [expr {[llength $reasons] ? [join $reasons ,] : "-"}]
set columns {
  mode corner clocks parasitics setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
  boundary_setup_wns boundary_hold_wns registers_setup_wns registers_hold_wns resets_setup_wns resets_hold_wns
  unannotated unconstrained
  seconds verdict reasons
}
set channel [open $reports/summary.tsv.new w]
puts $channel [join $columns \t]
puts $channel [join [lmap column $columns { dict get $figures $column }] \t]
close $channel
file rename -force $reports/summary.tsv.new $reports/summary.tsv

puts "flat: $mode $corner setup [dict get $figures setup_wns] ps, hold [dict get $figures hold_wns] ps, $verdict"

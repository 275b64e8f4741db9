# ===========================================================================
# clock_report.tcl  Routed clock arrivals at the slices and the spine
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set views    $::env(SLICE_VIEWS)
set corner   $::env(CORNER)
set role     [dict get {SS slow TT typical FF fast} $corner]
set out      $::env(REPORT)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Design at one corner, on extracted wires
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/smp_slice.lef
foreach tag {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $views/smp_slice_$role.lib
read_db $::env(DATABASE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

# ---------------------------------------------------------------------------
# Slices' insertion delays from their view
# ---------------------------------------------------------------------------
# Earliest and latest register of a slice behind its clock pin, at a 20 ps
# edge
proc view_insertion {lib pin} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    regexp -start $at {values\("([^"]*)"\)} $text all row
    lappend delays [lindex [split $row ,] 3]
  }
  return $delays
}

# The port at the root of a clock pin's tree, through buffers and gates
proc root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# Spine registers are grouped by the nearest slice clock pin along x.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $out w]
puts $channel "corner $corner, arrivals in ps on extracted wires"
set all {}
foreach port {clk ring_clk} {
  lassign [view_insertion $views/smp_slice_$role.lib $port] early late
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smp_slice"} {
      set iterm [$inst findITerm $port]
      lassign [$iterm getAvgXY] ok x y
      lappend pins [list [expr {$x / double($dbu)}] $iterm]
    }
  }
  set pins [lsort -real -index 0 $pins]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[root_port $iterm] ne $port} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set x [expr {$x / double($dbu)}]
    set best 0
    for {set k 1} {$k < [llength $pins]} {incr k} {
      if {abs([lindex $pins $k 0] - $x) < abs([lindex $pins $best 0] - $x)} {
        set best $k
      }
    }
    dict lappend groups $best [arrival $iterm]
  }
  puts $channel [format "%-9s %5s %9s %9s %9s %9s %9s %9s %7s" $port slice pin reg_early reg_late spine_min spine_mean spine_max spine_n]
  for {set k 0} {$k < [llength $pins]} {incr k} {
    set pin [arrival [lindex $pins $k 1]]
    set row [list $k $pin [expr {$pin + $early}] [expr {$pin + $late}]]
    lappend all [expr {$pin + $early}] [expr {$pin + $late}]
    if {[dict exists $groups $k]} {
      set values [dict get $groups $k]
      lappend all {*}$values
      lappend row [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [llength $values]
    } else {
      lappend row "" "" "" 0
    }
    puts $channel [format "%-9s %5d %9.1f %9.1f %9.1f %9s %9s %9s %7d" "" {*}[lrange $row 0 3] \
      {*}[lmap value [lrange $row 4 6] { expr {$value eq "" ? "-" : [format %.1f $value]} }] [lindex $row 7]]
  }
  puts $channel [format "%-9s spread over slice registers and spine registers: %.1f ps" $port \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  set all {}
}
close $channel

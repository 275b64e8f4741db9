# ===========================================================================
# summarize.tcl  Flat timing results of every mode and corner
# ===========================================================================

lassign $argv folder modes corners
set failed 0
set lines  {}

proc read_table {file} {
  set channel [open $file]
  set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
  close $channel
  return $rows
}

# ---------------------------------------------------------------------------
# Slack by mode and corner
# ---------------------------------------------------------------------------
set format "%-6s %-6s %10s %12s %6s %10s %12s %6s %15s %14s %15s %14s %13s %12s %8s %8s  %s"
lappend lines "Flat timing, slack in ps"
lappend lines [format $format mode corner "setup WNS" "setup TNS" fails "hold WNS" "hold TNS" fails \
  "boundary setup" "boundary hold" "register setup" "register hold" "reset setup" "reset hold" seconds verdict reasons]

set runs    {}
set seconds 0
foreach mode $modes {
  foreach corner $corners {
    set file $folder/$mode/$corner/summary.tsv
    if {![file exists $file]} {
      lappend lines [format $format $mode $corner - - - - - - - - - - - - - MISSING "no summary: the run did not finish"]
      incr failed
      continue
    }
    lassign [read_table $file] columns values
    set row [dict create {*}[join [lmap column $columns value $values { list $column $value }]]]
    lappend lines [format $format $mode $corner \
      [dict get $row setup_wns] [dict get $row setup_tns] [dict get $row setup_failing] \
      [dict get $row hold_wns] [dict get $row hold_tns] [dict get $row hold_failing] \
      [dict get $row boundary_setup_wns] [dict get $row boundary_hold_wns] \
      [dict get $row registers_setup_wns] [dict get $row registers_hold_wns] \
      [dict get $row resets_setup_wns] [dict get $row resets_hold_wns] \
      [dict get $row seconds] [dict get $row verdict] [dict get $row reasons]]
    if {[dict get $row verdict] ne "PASS"} {
      incr failed
    }
    lappend runs $mode $corner $row
    incr seconds [dict get $row seconds]
  }
}

# ---------------------------------------------------------------------------
# Worst path across a slice boundary
# ---------------------------------------------------------------------------
lappend lines "" "Worst path through a slice pin, by mode, corner and check"
foreach {mode corner row} $runs {
  set found {}
  foreach path [lrange [read_table $folder/$mode/$corner/paths.tsv] 1 end] {
    lassign $path check slack from to start end
    if {[string match boundary_* $check] && ![dict exists $found $check]} {
      dict set found $check 1
      lappend lines [format "%-6s %-6s %-6s %9s  %s -> %s" $mode $corner [string range $check 9 end] $slack $start $end]
    }
  }
}

# ---------------------------------------------------------------------------
# Notes and verdict
# ---------------------------------------------------------------------------
foreach {mode corner row} [lrange $runs 0 2] {
  lappend lines "" "Clocks [dict get $row clocks], parasitics [dict get $row parasitics],\
 [expr {[llength $runs] / 3}] sessions in $seconds s."
  if {[dict get $row parasitics] eq "estimated"} {
    lappend lines "Estimated parasitics leave some nets bare ([dict get $row unannotated] loaded nets here): not a sign-off figure."
  }
}
lappend lines "" [expr {$failed ? "FLAT TIMING FAIL ($failed of [expr {[llength $modes] * [llength $corners]}] runs)" : "FLAT TIMING PASS"}]

set channel [open $folder/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]

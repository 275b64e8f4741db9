# ===========================================================================
# clock_slew_summary.tcl  Worst clock slew over a level's sessions
# ===========================================================================

set check    clock_slew
set level    [lindex $argv 0]
set work     [lindex $argv 1]
set sessions [lrange $argv 2 end]

set missing {}
set over    {}
set blind   {}
set worst   ""
foreach session $sessions {
  set file $work/$session.tsv
  if {![file exists $file]} {
    lappend missing $session
    if {![info exists reason] && [file exists $work/$session.log]} {
      set channel [open $work/$session.log]
      regexp -line {cannot run: (.*)$} [read $channel] -> reason
      close $channel
    }
    continue
  }
  set channel [open $file]
  lassign [split [string trim [read $channel]] "\t"] mode corner slew limit pin pins_over pins unjudged source
  close $channel
  if {$pins_over > 0} {
    lappend over $session
  }
  if {$unjudged > 0} {
    lappend blind $session
  }
  if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
    set worst [list $slew $limit $pin $mode $corner $source]
  }
}

set failed [expr {[llength $missing] + [llength $over] + [llength $blind]}]
set text ""
if {[llength $missing]} {
  set text "[llength $missing] sessions gave no result ([join $missing {, }]), "
  append text [expr {[info exists reason] ? $reason : "see their logs in $work"}]
}
if {$worst ne ""} {
  lassign $worst slew limit pin mode corner source
  append text [expr {$text eq "" ? "" : "; "}] "worst $slew ps at $pin in $mode $corner ($limit ps at most), [llength $over] of [llength $sessions] sessions over, [llength $blind] with pins untimed or without parasitics, parasitics $source"
}
puts "TARGET $check $level [expr {$failed ? "FAIL" : "PASS"}] $text"
exit [expr {$failed ? 1 : 0}]

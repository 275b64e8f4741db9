# ===========================================================================
# bench_figures.tcl  Bench rates and latencies against the specification
# ===========================================================================

package require json

set check  bench_figures
set level  $::env(TARGET_LEVEL)
set report $::env(BENCH_REPORT)
set failed 0

proc item {name ok text} {
  global failed
  if {$ok ne "goal" && !$ok} {
    incr failed
  }
  puts [format "  %-5s %-20s %s" [dict get {0 FAIL 1 PASS goal GOAL} $ok] $name $text]
}

proc summary {text} {
  global check level failed
  puts "TARGET $check $level [expr {$failed ? "FAIL" : "PASS"}] $text"
  exit [expr {$failed ? 1 : 0}]
}

proc unable {text} {
  global failed
  incr failed
  summary "cannot run: $text"
}

# ---------------------------------------------------------------------------
# Specification values
# ---------------------------------------------------------------------------
# Figure, levels whose bench prints it, least and most (- for none)
set values {
  steady_rate_milli   {smp_slice smp_top}  1000  -
  refill_rate_milli   {smp_slice smp_top}  800   -
  max_latency_cycles  {smp_slice}          -     22
  bus_latency_cycles  {smp_top}            10    10
}

# ---------------------------------------------------------------------------
# Figures of the bench run
# ---------------------------------------------------------------------------
# Sign-off's report of a run with the bench, or a bench log with its
# FIGURE lines
if {![file exists $report]} {
  unable "$report does not exist"
}
set channel [open $report]
set text [read $channel]
close $channel
if {[file extension $report] eq ".json"} {
  set data [json::json2dict $text]
  if {![dict exists $data checks bench]} {
    unable "$report has no bench check"
  }
  set figures [dict get $data figures]
} else {
  set figures {}
  foreach {line name value} [regexp -all -inline -line {^FIGURE (\w+) (-?[0-9.]+)$} $text] {
    dict set figures bench_$name $value
  }
}

if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
  source $::env(TARGET_CASE)
}

# A figure that a goal of the level's sign-off configuration bounds is
# judged there, and only shown here.
set goals {}
foreach file [list signoff/$level.toml signoff/$level.limits.toml] {
  if {[file exists $file]} {
    set channel [open $file]
    regsub -all -line {^\s*#.*$} [read $channel] {} settings
    close $channel
    foreach {match name} [regexp -all -inline {figure\s*=\s*"bench_(\w+)"} $settings] {
      lappend goals $name
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set judged 0
set shown {}
foreach {name levels least most} $values {
  if {$level ni $levels} {
    continue
  }
  set bound [expr {$least eq $most ? "exactly $least" : ($least ne "-" ? "$least at least" : "$most at most")}]
  if {![dict exists $figures bench_$name]} {
    item $name [expr {$name in $goals ? "goal" : 0}] "not printed by the bench ($bound)"
    lappend shown "$name missing"
    continue
  }
  set value [dict get $figures bench_$name]
  if {[string is double -strict $value] && $value == round($value)} {
    set value [expr {round($value)}]
  }
  if {$name in $goals} {
    item $name goal "$value ($bound), bounded by a sign-off goal"
    lappend shown "$name $value (goal)"
    continue
  }
  incr judged
  item $name [expr {($least eq "-" || $value >= $least) && ($most eq "-" || $value <= $most)}] "$value ($bound)"
  lappend shown "$name $value ($bound)"
}

summary "[join $shown {, }]; $judged judged here, the rest by sign-off's goals, from $report"

# ===========================================================================
# power.tcl  Standard-cell power of the whole top in three windows
# ===========================================================================

set platform     $::env(PLATFORM_DIR)
set power_dir    $::env(POWER_DIR)
set out_dir      $::env(POWER_OUT)
set corner       $::env(POWER_CORNER)
set windows      $::env(POWER_WINDOWS)
set full_load    [lindex $windows 0]
set limits       $::env(POWER_LIMITS)
set case_file    [expr {[info exists ::env(POWER_CASE)] ? $::env(POWER_CASE) : ""}]

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Kit at the power corner
# ---------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------------------
# Design: the top with its eight slices as netlists
# ---------------------------------------------------------------------------
# No LEF is read, so that the link keeps the slices as hierarchical
# instances, which read_saif needs. Tap, fill and decap cells have no
# Liberty view and link as empty boxes. Any other cell without a view
# fails the run.
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
tee -variable link_messages {link_design -hier smp_top}
set unknown [regexp -all -inline -line {^.*STA-0198.* (\S+) is neither a module nor a library cell.*$} $link_messages]
foreach {line master} $unknown {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    puts "Error: $master has no Liberty view at $corner"
    exit 1
  }
}

set slices {}
foreach slice [get_cells -filter "ref_name == smp_slice" *] {
  lappend slices [get_full_name $slice]
}
if {[llength $slices] != 8} {
  puts "Error: the top holds [llength $slices] slices, not 8"
  exit 1
}

# Functional mode, as sign-off sets it
set ::SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set slice_spef $::env(POWER_SLICE_SPEF)
set top_spef   $::env(POWER_TOP_SPEF)
if {[file exists $slice_spef] && [file exists $top_spef]} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  read_spef $top_spef
  set parasitics "from SPEF"
} elseif {$slice_spef eq "" && $top_spef eq ""} {
  puts "Note: no SPEF is read with the placed netlists, so wires add no load"
  set parasitics "none (pin loads only)"
} elseif {![file exists $slice_spef] && ![file exists $top_spef]} {
  puts "Note: no SPEF at $slice_spef and $top_spef, so wires add no load"
  set parasitics "none (pin loads only)"
} else {
  puts "Error: SPEF for one level alone ($slice_spef, $top_spef)"
  exit 1
}

# ---------------------------------------------------------------------------
# Activity substitutions of a case
# ---------------------------------------------------------------------------
set source [dict create]
foreach window $windows {
  dict set source $window $window
}
if {$case_file ne ""} {
  set handle [open $case_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line window activity
    dict set source $window $activity
    puts "Case: the $window window takes the activity of $activity"
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Power of each window
# ---------------------------------------------------------------------------
# design_power gives internal, switching, leakage and total for the groups
# total, sequential, combinational, clock, macro and pad, in that order.
# Standard-cell power is the total less the macro and pad groups.
proc group_power {values group column} {
  set group_index  [lsearch {total sequential combinational clock macro pad} $group]
  set column_index [lsearch {internal switching leakage total} $column]
  return [lindex $values [expr {4 * $group_index + $column_index}]]
}

proc cell_power {values column} {
  expr {[group_power $values total $column] - [group_power $values macro $column] \
        - [group_power $values pad $column]}
}

set figures [dict create]
foreach window $windows {
  set saif $power_dir/[dict get $source $window].saif
  puts "\n=== $window ($saif)"
  read_saif -scope smp_top $saif
  report_activity_annotation
  report_power -digits 4
  set values [sta::design_power [sta::cmd_corner]]
  dict set figures $window [dict create \
    cells         [cell_power $values total] \
    internal      [cell_power $values internal] \
    switching     [cell_power $values switching] \
    leakage       [cell_power $values leakage] \
    clock         [group_power $values clock total] \
    sequential    [group_power $values sequential total] \
    combinational [group_power $values combinational total] \
    macro         [group_power $values macro total]]
}

# ---------------------------------------------------------------------------
# Figures and limits
# ---------------------------------------------------------------------------
set columns {cells internal switching leakage clock sequential combinational macro}
file mkdir $out_dir
set figure_file [open $out_dir/figures.tsv w]
puts $figure_file [join [concat window [lmap column $columns { string cat ${column}_mw }] ratio_pct limit_pct verdict] "\t"]

puts "\nStandard-cell power at $corner in mW, parasitics: $parasitics"
puts [format "%-14s %9s %9s %9s %9s %9s %8s %6s  %s" \
  window cells internal switching leakage clock ratio limit verdict]
set status 0
set full [dict get $figures $full_load cells]
foreach window $windows {
  set figure [dict get $figures $window]
  set milliwatts [lmap column $columns { format %.3f [expr {1e3 * [dict get $figure $column]}] }]
  set ratio [format %.2f [expr {100.0 * [dict get $figure cells] / $full}]]
  set limit "-"
  set verdict "reference"
  if {[dict exists $limits $window]} {
    set limit [dict get $limits $window]
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%-14s %9s %9s %9s %9s %9s %7s%% %6s  %s" $window {*}[lrange $milliwatts 0 4] $ratio $limit $verdict]
  puts $figure_file [join [concat $window $milliwatts $ratio $limit $verdict] "\t"]
}
close $figure_file

foreach window $windows {
  if {[dict exists $limits $window]} {
    puts "FIGURE power_${window}_ratio_pct [format %.2f [expr {100.0 * [dict get $figures $window cells] / $full}]]"
  }
}
if {$status} {
  puts "Error: standard-cell power over its share of full load"
}
exit $status

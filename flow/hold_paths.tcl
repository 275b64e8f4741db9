# ===========================================================================
# hold_paths.tcl  Worst hold path through each hold buffer
# ===========================================================================

# Both levels run this script, each with its own settings.
set top_level [expr {$::env(DESIGN) eq "smp_top"}]
source [file join [file dirname [info script]] [expr {$top_level ? "top_settings_route.tcl" : "settings_route.tcl"}]]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] top_clock_tree.tcl]

set db_file    $::env(HOLD_DB)
set spef_file  $::env(HOLD_SPEF)
set cts_def    $::env(HOLD_CTS_DEF)
set out_file   $::env(HOLD_OUT)

# Hold at SS and FF, as the flow repairs it, each corner with its own reading
# of the extraction
set repair_corners {SS FF}
read_kit_corners $repair_corners
read_db $db_file
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $spef_file
}

# With HOLD_WORST, only the paths that file names are reported, one
# "corner endpoint" line each, in full with their clocks.
if {[info exists ::env(HOLD_WORST)]} {
  set channel [open $::env(HOLD_WORST)]
  set out [open $out_file w]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line corner endpoint
    with_output_to_variable text {
      set to [get_ports -quiet $endpoint]
      if {[llength $to] == 0} {
        set to [get_pins $endpoint]
      }
      report_checks -to $to -path_delay min -corner $corner -format full_clock_expanded \
        -fields {fanout} -digits 1
    }
    puts $out $text
  }
  close $channel
  close $out
  exit 0
}

# ---------------------------------------------------------------------------
# Stage that put each buffer in
# ---------------------------------------------------------------------------
# Buffers already in the clock tree stage's DEF came from its repair, the
# rest from the repair on the routed design.
set cts_buffers [dict create]
set channel [open $cts_def]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*- (hold[0-9]+) } $line -> name]} {
    dict set cts_buffers $name 1
  }
}
close $channel

# ---------------------------------------------------------------------------
# Slice views
# ---------------------------------------------------------------------------
set insertion [dict create]
foreach port [expr {$top_level ? {clk ring_clk} : {}}] {
  foreach corner $repair_corners {
    dict set insertion "$port $corner" [view_insertion $views/${slice_master}_[dict get {SS slow FF fast} $corner].lib $port]
  }
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
proc pin_name {pin} {
  return [get_full_name $pin]
}

# Launch: the early arrival at the start register's or slice's clock pin,
# or at a port the input delay with its reference pin's arrival
set launch_cache [dict create]
proc launch_at {path_end corner first_arrival} {
  global launch_cache
  set start [get_property $path_end startpoint]
  set clock [get_property $path_end startpoint_clock]
  if {[get_property $start is_port] || $clock eq ""} {
    return $first_arrival
  }
  set inst [$start instance]
  set clock_pin ""
  foreach name [list CLK [get_name $clock]] {
    set found [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $found] > 0} {
      set clock_pin $found
      break
    }
  }
  if {$clock_pin eq ""} {
    return $first_arrival
  }
  set key "[get_full_name $clock_pin] $corner"
  if {![dict exists $launch_cache $key]} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $clock_pin}
    if {![regexp {\([^ ]+ \^\) r (-?[0-9.]+):} $text -> early]} {
      puts "Error: no rising arrival at $key"
      exit 1
    }
    dict set launch_cache $key $early
  }
  return [dict get $launch_cache $key]
}

set out [open $out_file w]
puts $out [join {buffer master stage corner startpoint endpoint start_clock end_clock slack_ps launch_ps capture_ps \
                 data_ps hold_data_ps hold_count crpr_ps library_ps required_ps output_delay} "\t"]
set hold_insts [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[regexp {^hold(_route)?[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
set done 0
foreach name $hold_insts {
  set stage [expr {[dict exists $cts_buffers $name] ? "6_cts" : "8_eco"}]
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set path_end ""
  foreach corner $repair_corners {
    set found [find_timing_paths -through [get_pins $name/A] -path_delay min -corner $corner]
    if {[llength $found] > 0 && ($path_end eq "" || [get_property [lindex $found 0] slack] < [get_property $path_end slack])} {
      set path_end [lindex $found 0]
      set worst_corner $corner
    }
  }
  if {$path_end eq ""} {
    puts $out [join [list $name $master $stage - - - - - - - - - - - - - - -] "\t"]
    continue
  }
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock   [get_property $path_end endpoint_clock]
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set last  [get_property [lindex $points end] arrival]
  set hold_delay 0.0
  set count 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set inst_name [get_name [$pin instance]]
    if {[regexp {^hold(_route)?[0-9]+$} $inst_name] && [get_property $pin direction] eq "output"} {
      set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
      incr count
    }
    set previous [get_property $point arrival]
  }
  set launch  [launch_at $path_end $worst_corner $first]
  set capture [expr {[sta::PathEnd_target_clk_delay $path_end] * 1e12}]
  puts $out [join [list $name $master $stage $worst_corner [pin_name $start] [pin_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [format %.2f [get_property $path_end slack]] [format %.2f $launch] [format %.2f $capture] \
    [format %.2f [expr {$last - $launch}]] [format %.2f $hold_delay] $count \
    [format %.2f [expr {[sta::PathEnd_crpr $path_end] * 1e12}]] \
    [format %.2f [expr {[sta::PathEnd_margin $path_end] * 1e12}]] \
    [format %.2f [expr {[sta::PathEnd_data_required_time $path_end] * 1e12}]] \
    [sta::PathEnd_is_output_delay $path_end]] "\t"]
  incr done
}
close $out
puts "hold buffers: [llength $hold_insts], paths found: $done"
puts "slice insertion: [join [lmap {port value} $insertion { format "%s %.1f ps" $port $value }] {, }]"

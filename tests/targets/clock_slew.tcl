# ===========================================================================
# clock_slew.tcl  Slew on every clock network pin, one mode and corner
# ===========================================================================

set check [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] layout.tcl]

set mode    $::env(TARGET_MODE)
set corner  $::env(TARGET_CORNER)
set sdc     $::env(TARGET_SDC)
set spef    $::env(TARGET_SPEF)
set work    $::env(TARGET_WORK)
set session ${mode}_$corner
file mkdir $work

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]
  }
}

# The banks have one typical view for every corner.
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "smp_top"} {
  read_liberty $views/smp_slice_[dict get {SS slow TT typical FF fast} $corner].lib
}

set block [read_layout]

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
# The timer gives no slew limit by pin, so the limits that the constraints
# set on clock paths are taken as they are read. A limit with neither
# -clock_path nor -data_path on clocks covers their clock paths too.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
  set objects [lindex $args end]
  if {"-data_path" ni $args} {
    foreach object $objects {
      if {[sta::object_type $object] eq "Clock"} {
        dict lappend ::clock_limits [get_property $object name] $value
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::SIGNOFF_MODE $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[dict size $clock_limits] == 0} {
  unable "$sdc sets no slew limit on clock paths"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Sign-off's extraction of this layout comes first. A routed layout without
# it is extracted here with the kit's rules, once for all corners, and a
# placed one is estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set extracted $work/extracted.spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $design]} {
  read_spef $spef
  set source "sign-off's $spef"
} elseif {$routed} {
  if {![file exists $extracted] || [file mtime $extracted] < [file mtime $design]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted.partial
    file rename -force $extracted.partial $extracted
  }
  read_spef $extracted
  set source "extracted from the routed wires with the kit's rules"
  if {[file exists $spef]} {
    append source ", as sign-off's $spef is older than the layout"
  }
} elseif {[file extension $design] ne ".v"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from the placement, not routed"
} else {
  unable "a netlist without sign-off's parasitics"
}

# Drivers that the parasitics leave out would be timed with no wire.
report_parasitic_annotation -report_unannotated > $work/$session.bare
set channel [open $work/$session.bare]
set bare_drivers [dict create]
foreach line [split [read $channel] "\n"] {
  if {[string match " *" $line]} {
    dict set bare_drivers [string trim $line] 1
  }
}
close $channel

# ---------------------------------------------------------------------------
# Slews
# ---------------------------------------------------------------------------
proc limit_of {object} {
  set limits {}
  foreach clock [get_property $object clocks] {
    set name [get_property $clock name]
    if {[dict exists $::clock_limits $name]} {
      lappend limits {*}[dict get $::clock_limits $name]
    }
  }
  if {[llength $limits] == 0} {
    set limits [concat {*}[dict values $::clock_limits]]
  }
  return [tcl::mathfunc::min {*}$limits]
}

set report [open $work/$session.rpt w]
puts $report [format "%-10s %-10s %s" "slew (ps)" "limit (ps)" pin]
set pins    0
set over    0
set untimed 0
set bare    0
set worst   -1.0
set worst_pin ""
set worst_limit 0.0
foreach net [sta::find_all_clk_nets] {
  foreach object [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
    incr pins
    set name  [get_full_name $object]
    set slew  [get_property $object slew_max]
    set limit [limit_of $object]
    if {[dict exists $bare_drivers $name]} {
      incr bare
      puts $report [format "%-10s %-10.1f %s" "no wire" $limit $name]
    }
    if {![string is double -strict $slew]} {
      incr untimed
      puts $report [format "%-10s %-10.1f %s" untimed $limit $name]
      continue
    }
    if {$slew > $limit} {
      incr over
    }
    if {$slew - $limit > $worst - $worst_limit || $worst_pin eq ""} {
      lassign [list $slew $name $limit] worst worst_pin worst_limit
    }
    puts $report [format "%-10.1f %-10.1f %s" $slew $limit $name]
  }
}
close $report

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$pins == 0} {
  unable "no clock network found"
}
item $session [expr {$over == 0 && $untimed == 0 && $bare == 0}] \
  [format "%d of %d pins over, %d untimed, %d drivers without parasitics, worst %.1f ps at %s (%g ps), parasitics %s" \
    $over $pins $untimed $bare $worst $worst_pin $worst_limit $source]

set record [open $work/$session.tsv w]
puts $record [join [list $mode $corner [format %.1f $worst] $worst_limit $worst_pin $over $pins [expr {$untimed + $bare}] $source] "\t"]
close $record

summary [format "%s %s: worst %.1f ps at %s (%g ps at most), %d of %d clock pins over" \
  $mode $corner $worst $worst_pin $worst_limit $over $pins]

# ===========================================================================
# layout.tcl  Layout reading and verdicts for the target checks
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set level    $::env(TARGET_LEVEL)
set design   $::env(TARGET_DESIGN)
set views    [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : ""}]

set failed 0

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
# An item line goes to the log, the summary line to make.
proc item {name ok text} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [format "  %-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc summary {text} {
  global check level failed
  puts "TARGET $check $level [expr {$failed ? "FAIL" : "PASS"}] $text"
  exit [expr {$failed ? 1 : 0}]
}

# A check that cannot read its input fails.
proc unable {text} {
  global failed
  incr failed
  summary "cannot run: $text"
}

# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
proc read_lefs {} {
  global platform level views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "smp_top"} {
    read_lef $views/smp_slice.lef
  }
}

# The design is a database (.odb), a DEF or a netlist (.v). A case file,
# where one is given, is sourced once the design is read and breaks it in
# memory.
proc read_layout {} {
  global design level
  if {![file exists $design]} {
    unable "$design does not exist"
  }
  switch -- [file extension $design] {
    .odb {
      read_db $design
    }
    .def {
      read_lefs
      read_def $design
    }
    .v {
      read_lefs
      read_verilog $design
      link_design $level
    }
    default {
      unable "$design is not a database, DEF or netlist"
    }
  }
  if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
    source $::env(TARGET_CASE)
  }
  return [ord::get_db_block]
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Taps, end caps, fill and decaps hold no logic and are placed as R cells on
# the tap grid or in the room left over, so they are counted neither as
# cells nor as area.
proc physical_only {master} {
  set type [$master getType]
  return [expr {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP}}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

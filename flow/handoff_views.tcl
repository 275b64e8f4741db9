# ===========================================================================
# handoff_views.tcl  Timing views, parasitics, abstract and constraints for hand-off
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN)
set database $::env(HANDOFF_DB)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
set step     $::env(HANDOFF_STEP)
set corner   $::env(HANDOFF_CORNER)
set role     [dict get {SS slow TT typical FF fast} $corner]

set_thread_count $::env(THREADS)
file mkdir $handoff $work

# ---------------------------------------------------------------------------
# Level at one corner
# ---------------------------------------------------------------------------
# One corner is loaded in each session, so that every view keeps that
# corner's clock to output delays. The top times its slices by their own
# views at the same corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "smp_top"} {
  set views $::env(SLICE_VIEWS)
  read_lef $views/smp_slice.lef
  set block_libs [list $views/smp_slice_$role.lib]
} else {
  set block_libs {}
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
    lappend block_libs $platform/lib/NLDM/$macro.lib
  }
}
foreach tag {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach lib $block_libs {
  read_liberty $lib
}
read_db $database

# Constraints are read with their messages kept, so that a name that
# matches nothing stops the run.
proc read_checked {sdc source_sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $messages]} {
    puts "Error: constraints of $source_sdc match nothing"
    exit 1
  }
}

if {$step eq "views"} {

  # -------------------------------------------------------------------------
  # Functional constraints on the built trees
  # -------------------------------------------------------------------------
  # The outside drivers are left out, because the timing model would count
  # the clock port's driver into every arc. Sign-off's functional values are
  # held.
  set ::SIGNOFF_MODE func
  set text [read [set channel [open $::env(HANDOFF_SDC)]]]
  close $channel
  set view_sdc $work/${design}_view_$role.sdc
  set channel [open $view_sdc w]
  puts $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $channel

  set ::clock_tree_built 1
  read_checked $view_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl

  # -------------------------------------------------------------------------
  # Extracted wires
  # -------------------------------------------------------------------------
  # ASAP7 has one set of extraction rules, so the corners' parasitics are
  # the same and differ only in the cells' delays. Extraction alone does not
  # annotate the timer, so the SPEF is read back before the model is written.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $handoff/${design}_$role.spef
  write_spef $spef
  read_spef $spef

  # Mean clock arrival at the registers, from which the port budgets count
  set channel [open $work/${design}_arrival_$role.tsv w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $channel [format "%s\t%.1f" $clock [mean_clock_arrival $clock]]
  }
  close $channel

  # -------------------------------------------------------------------------
  # Views
  # -------------------------------------------------------------------------
  # write_timing_model counts a source latency into the arcs.
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name ${design}_$role $handoff/${design}_$role.lib
  if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  }

} elseif {$step eq "constraints"} {

  # -------------------------------------------------------------------------
  # Mode constraints as sign-off applies them
  # -------------------------------------------------------------------------
  # Each mode's file is written with the branch that sign-off's mode setting
  # takes, and with the port delays counted from the clock itself. The mean
  # arrival that sign-off counts them from is given in a comment.
  set arrival_note [list \
    "# Port delays count from the mean clock arrival at this level's registers," \
    "# which sign-off gives as a reference pin. In this layout, functional" \
    "# mode, that arrival is (ps):" \
    [format "#   %-10s %8s %8s %8s" clock slow typical fast]]
  set arrivals {}
  foreach corner_role {slow typical fast} {
    set channel [open $work/${design}_arrival_$corner_role.tsv]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign [split $line "\t"] clock value
      dict lappend arrivals $clock $value
    }
    close $channel
  }
  dict for {clock values} $arrivals {
    lappend arrival_note [format "#   %-10s %8s %8s %8s" $clock {*}$values]
  }

  proc resolve_mode {text mode arrival_note} {
    set ::SIGNOFF_MODE $mode
    set lines {}
    set comments {}
    set chunk ""
    set noted 0
    foreach line [split $text "\n"] {
      append chunk $line
      if {![info complete $chunk]} {
        append chunk "\n"
        continue
      }
      if {[regexp {^\s*#} $chunk]} {
        lappend comments $chunk
      } elseif {[regexp {^\s*if\s.*SIGNOFF_MODE} $chunk]} {
        # The comment over the block explains the branch not taken.
        set comments {}
        set words [lrange $chunk 1 end]
        set body ""
        while {[llength $words] > 0} {
          set words [lassign $words first]
          if {$first eq "else"} {
            set body [lindex $words 0]
            break
          }
          if {$first eq "elseif"} {
            set words [lassign $words first]
          }
          set words [lassign $words then]
          if {[uplevel #0 [list expr $first]]} {
            set body $then
            break
          }
        }
        lappend lines "# Sign-off's values in this mode (SIGNOFF_MODE = $mode)"
        foreach body_line [split [string trim $body "\n"] "\n"] {
          lappend lines [regsub {^    } $body_line ""]
        }
      } elseif {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $chunk]} {
        set lines [concat $lines $comments]
        set comments {}
      } elseif {[regexp {^\s*set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $chunk -> name clock]} {
        set lines [concat $lines $comments]
        set comments {}
        if {!$noted} {
          set lines [concat $lines $arrival_note]
          set noted 1
        }
        lappend lines "set $name {-clock $clock}"
      } else {
        set lines [concat $lines $comments [list $chunk]]
        set comments {}
      }
      set chunk ""
    }
    set lines [concat $lines $comments]
    foreach line $lines {
      if {![regexp {^\s*#} $line] && [regexp {SIGNOFF_MODE|at_mean_arrival|/signoff/} $line]} {
        puts "Error: $mode constraints keep a sign-off setting: $line"
        exit 1
      }
    }
    return [join $lines "\n"]
  }

  # Every mode is resolved before any file is written.
  set resolved {}
  foreach mode {func shift bist} {
    set source_sdc $::env(HANDOFF_SDC_DIR)/${design}_$mode.sdc
    set text [read [set channel [open $source_sdc]]]
    close $channel
    dict set resolved $mode [resolve_mode $text $mode $arrival_note]
  }
  unset ::SIGNOFF_MODE
  dict for {mode text} $resolved {
    set channel [open $handoff/${design}_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
  }

  # Each written file must read on the layout without a message.
  foreach mode {func shift bist} {
    read_checked $handoff/${design}_$mode.sdc $::env(HANDOFF_SDC_DIR)/${design}_$mode.sdc
  }

} else {
  puts "Error: unknown hand-off step $step"
  exit 1
}

# ===========================================================================
# common.tcl  Run settings and steps shared by both levels
# ===========================================================================

set design   $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set reports  $build/reports

set_thread_count $::env(THREADS)
file mkdir $reports

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set site       asap7sc7p5t
set thresholds {L R SL}
set tap_master TAPCELL_ASAP7_75t_R

# The slow corner alone is read until the clock tree is built.
set corner SS

# The kit ships a later release of some groups beside the first, with other
# delays. Sign-off reads the first, so layout does too.
proc kit_liberty {group tag corner} {
  global platform
  return [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] 0]
}

# Each level's settings name the views of the blocks it places (block_lefs,
# block_libs) and the cells it keeps out (dont_use).
proc read_kit {} {
  global platform thresholds corner block_lefs block_libs dont_use
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  foreach vt $thresholds {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [kit_liberty $group $tag $corner]
    }
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
  if {[llength $dont_use] > 0} {
    set_dont_use $dont_use
  }
}

# From the clock tree on, the slow and fast corners are read together, so
# that repair sees setup at SS and hold at FF. The blocks' views are given
# by corner role in block_libs_by_corner where a level has them.
proc read_kit_corners {corners} {
  global platform thresholds block_lefs block_libs dont_use
  define_corners {*}$corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach vt $thresholds {
      set tag [dict get {L LVT R RVT SL SLVT} $vt]
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [kit_liberty $group $tag $corner]
      }
    }
    foreach lib [block_libs_at $corner] {
      read_liberty -corner $corner $lib
    }
  }
  if {[llength $dont_use] > 0} {
    set_dont_use $dont_use
  }
}

# A level's block views at one corner: the kit's banks have one view for all
# corners, the slice one for each.
proc block_libs_at {corner} {
  global block_libs
  if {[info exists ::block_libs_by_corner]} {
    return [dict get $::block_libs_by_corner $corner]
  }
  return $block_libs
}

# ---------------------------------------------------------------------------
# Constraints and checkpoints
# ---------------------------------------------------------------------------
# Constraints are read with their messages kept, so that a name that
# matches nothing stops the stage.
proc read_constraints {} {
  global sdc_file
  tee -variable ::sdc_messages [list read_sdc $sdc_file]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $::sdc_messages]
  if {[llength $unmatched] > 0} {
    puts "Error: names in $sdc_file match nothing:"
    puts [join [lsort -unique $unmatched] "\n"]
    exit 1
  }
  source $::platform/setRC.tcl
}

proc write_stage {name} {
  global build
  write_db  $build/$name.odb
  write_def $build/$name.def
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Width and height of the placement site in um
proc site_size {} {
  global site
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
      return [list [expr {[$found getWidth] / double($dbu)}] [expr {[$found getHeight] / double($dbu)}]]
    }
  }
  puts "Error: no library holds the site $site"
  exit 1
}

proc bits {name width} {
  set ports {}
  for {set i 0} {$i < $width} {incr i} {
    lappend ports "$name\[$i\]"
  }
  return $ports
}

# A hard blockage, and no rows under it, keep a region free of cells. One
# unit of slack takes up the rounding of its lower and upper edges.
proc close_region {left bottom right top} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  create_blockage -region [list $left $bottom $right $top]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($left * $dbu) && [$box xMax] <= round($right * $dbu) &&
        [$box yMin] >= round($bottom * $dbu) - 1 && [$box yMax] <= round($top * $dbu) + 1} {
      odb::dbRow_destroy $row
    }
  }
}

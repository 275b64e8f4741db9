# ===========================================================================
# top_pdn.tcl  Top power grid, M7 straps and M8/M9 bump mesh
# ===========================================================================

source [file join [file dirname [info script]] top_settings.tcl]

read_kit
read_db $build/2_floorplan.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bump array
# ---------------------------------------------------------------------------
# Bumps on a 50 um pitch, centred on the die, VDD and VSS alternating in a
# checkerboard. Each mesh layer carries a VDD and VSS pair under every bump
# row or column and one more pair halfway between, so that each pad covers
# a strap of its own net.
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# A pair's straps stand half a pair apart on either side of the bump.
set pair_pitch [expr {$bump_pitch / $mesh_pairs}]
set half_pair  [expr {($mesh_width + $mesh_spacing) / 2}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set m9_offset [expr {fmod($bump_x0 - $half_pair - $core_x, $pair_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $half_pair - $core_y, $pair_pitch)}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $pair_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $pair_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# The deck wants wider via spacing than pdngen's default arrays from V6 up.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------
# The M7 straps drop onto each slice's M6 block pins. The drop analysis
# takes each pin's current at the middle of the pin, so one more pair stands
# astride the slice's middle, where every pin's current then reaches M7
# within half a pair of it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -orient R0
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {$m7_pitch / 2}] \
  -offset [expr {$m7_offset + $m7_pitch / 4}]
set slice_middle [expr {[[[ord::get_db] findMaster $slice_master] getWidth] / 2.0 / $dbu}]
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {2 * $slice_middle}] \
  -number_of_straps 1 -offset [expr {$slice_middle - $m7_width - $m7_spacing / 2}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# ---------------------------------------------------------------------------
# Supply checks
# ---------------------------------------------------------------------------
# Cells are not placed yet, so only the slices are held to the grid here.
if {[check_supplies -floorplanning] > 0} {
  exit 1
}

# Feed points for the drop analysis, in um. Each bump feeds its own net's
# M9 straps at four points spread over its pad.
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
}
set feeds [open $reports/3_pdn_bumps.csv w]
puts $feeds "net,layer,x,y"
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    foreach strap [lsort -unique -real [dict get $straps $net]] {
      if {abs($strap - $x) > $bump_pad / 2} {
        continue
      }
      foreach dy {-6 -2 2 6} {
        puts $feeds [format "%s,M9,%.3f,%.3f" $net $strap [expr {$y + $dy}]]
      }
    }
  }
}
close $feeds

write_stage 3_pdn

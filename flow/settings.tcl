# ===========================================================================
# settings.tcl  Slice layout settings by stage
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set macro_masters {fakeram_256x64 fakeram7_256x32}
set block_lefs    [lmap macro $macro_masters { string cat $platform/lef/$macro.lef }]
set block_libs    [lmap macro $macro_masters { string cat $platform/lib/NLDM/$macro.lib }]

# As in synthesis: no flop without a scan twin, no latch, and the kit's
# smallest cells stay out for the router.
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* DHLx*_* DLLx*_*
  SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Free core area (outside banks and closed channels) over the synthesized
# cell area, and the die margin that makes the slice 120 um wide
set growth_allowance 2.8
set core_margin      2.2
# The outline is frozen at its RTL-freeze height, which the area above gave
# then; the height that the cells give now is only reported.
set frozen_die_height 260.280

# Banks of one group stand back to back around one pin channel.
set group_order      {0 1 2 3}
set pin_channel      8.0
set channel_mouth    10.0
set macro_halo       1.0
set macro_pin_grid   0.048
set tap_distance     25

set signal_layers    M2-M6
set clock_layers     M4-M6

# Pins by edge: layer, pitch, and offset from the macro row's inner edge
set pin_layer_ns     M5
set pin_layer_we     M6
set pin_layer_scan   M4
set north_pitch      0.384
set south_pitch      0.288
set bus_pitch        0.128
set bus_offset       2.0
set ring_pitch       0.256
set ring_offset      4.0

# Repair buffers any wire longer than this, in um. Without it an output's
# driver stood 210 um from its pin, and the top read 0.42 ns of slew at the
# pin against 0.32 ns.
set max_wire_length  100

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width       0.018
set rail_pitch       0.54
# M5 pairs every 2.7 um: with one every 5.4 um, cells in the banks' pin
# channels stood up to 4 um of rail from a strap and read 0.55% of static
# drop, over the slice's 0.5% share.
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         2.7
set m5_offset        0.300
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains        8
set scan_clocks        {clk ring_clk}
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_port   scan_en
set scan_lockup        DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_column_width  6.0

# First stages of the synchronizers, by register name
set sync_first_stage {\.meta(_n)?(\\?\[[0-9]+\\?\])?\$}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density    0.60
set port_buffer      BUFx2_ASAP7_75t_R
set test_mode_port   test_mode
set place_seed       1
set clock_wire_layer M5

# Repair aims 30 ps past the clock, held back for the tree's skew and the
# routed wires.
set setup_margin     30

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# A bank lies inside the core, on the manufacturing grid and on the M4 track
# grid of its pins, and overlaps no other bank.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set grid  [$tech getManufacturingGrid]
  set step  [expr {round($::macro_pin_grid * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Error: macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $step != 0} {
      puts "Error: macro $name is off the manufacturing or M4 track grid"
      incr faults
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst &&
          [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "Error: macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

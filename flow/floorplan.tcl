# ===========================================================================
# floorplan.tcl  Slice core, macro rows, blockages and pins
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $build/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Banks by query
# ---------------------------------------------------------------------------
# The bank number is the last index in the macro's name. Bank 4g+2r+c holds
# group g, row parity r and column parity c of its level images.
set banks [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set indexes [regexp -all -inline {\[([0-9]+)\]} $name]
  if {[llength $indexes] == 0} {
    puts "Error: no bank number in macro name $name"
    exit 1
  }
  set bank [lindex $indexes end]
  if {[dict exists $banks $bank] || $bank > 15} {
    puts "Error: bank $bank of $name is repeated or out of range"
    exit 1
  }
  dict set banks $bank [$block findInst $name]
}
if {[dict size $banks] != 16} {
  puts "Error: [dict size $banks] bank macros found, 16 expected"
  exit 1
}

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
lassign [site_size] site_width row_height

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A row holds one back-to-back pair per group, each around its channel.
set row_width 0.0
set macro_height 0.0
foreach group $group_order {
  set master [[dict get $banks [expr {4 * $group}]] getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set row_width [expr {$row_width + 2 * $width + $pin_channel}]
  set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
}
set core_width [expr {ceil($row_width / $site_width - 1e-6) * $site_width}]

# The channels, less their mouths, hold no cells and count as blocked.
set channel_depth [expr {$macro_height - $channel_mouth}]
set blocked_area  [expr {2 * [llength $group_order] * $pin_channel * $channel_depth}]
set free_area     [expr {$growth_allowance * $cell_area}]
set core_height   [expr {($free_area + $macro_area + $blocked_area) / $core_width}]
set core_height   [expr {ceil($core_height / $row_height) * $row_height}]

# Core corner on both the row and the M4 track grid (eight rows are 45
# tracks), so that macro pins meet their tracks
set track_step  [expr {8 * $row_height}]
set core_x      [expr {round($core_margin / $site_width) * $site_width}]
set core_y      [expr {round($core_margin / $track_step) * $track_step}]
set derived_height $core_height
set core_height [expr {$frozen_die_height - 2 * $core_y}]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $reports/2_floorplan_size.rpt w]
puts $report [format "%-28s %10.2f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %10.2f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.2f um2" "blocked channel area" $blocked_area]
puts $report [format "%-28s %10.2f um2" "free core area" [expr {$core_width * $core_height - $macro_area - $blocked_area}]]
puts $report [format "%-28s %10.2f um" "macro row width" $row_width]
puts $report [format "%-28s %10.3f um" "core height from the cells" $derived_height]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.1f %%" "utilization at synthesis" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area - $blocked_area)}]]
close $report

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------
# North row holds the even rows of each group's images, south the odd rows.
# In a pair the even column (MY) stands left of the channel and the odd
# column (R0) right of it, so that both pin edges face the channel.
set core_top  [expr {$core_y + $core_height}]
set channels  {}
set x $core_x
foreach group $group_order {
  set width [expr {[[[dict get $banks [expr {4 * $group}]] getMaster] getWidth] / double($dbu)}]
  set right [expr {$x + $width + $pin_channel}]
  foreach parity {0 1} {
    if {$parity == 0} {
      set y [expr {floor(($core_top - $macro_height) / $macro_pin_grid + 1e-6) * $macro_pin_grid}]
    } else {
      set y $core_y
    }
    set left_bank  [expr {4 * $group + 2 * $parity}]
    set right_bank [expr {$left_bank + 1}]
    place_macro -macro_name [[dict get $banks $left_bank] getName] \
      -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [[dict get $banks $right_bank] getName] \
      -location [list $right $y] -orientation R0 -exact
    lappend channels [list [expr {$x + $width}] $y $right [expr {$y + $macro_height}] $parity]
  }
  set x [expr {$right + $width}]
}
foreach inst [dict values $banks] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Keep-outs, rows and taps
# ---------------------------------------------------------------------------
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels are closed to cells but for the mouth that opens on the band:
# a hard blockage, and no rows under it.
foreach channel $channels {
  lassign $channel left bottom right top parity
  if {$parity == 0} {
    set bottom [expr {$core_y + ceil(($bottom + $channel_mouth - $core_y) / $row_height - 1e-6) * $row_height}]
    set top    $core_top
  } else {
    set bottom $core_y
    set top    [expr {$core_y + floor(($top - $channel_mouth - $core_y) / $row_height + 1e-6) * $row_height}]
  }
  close_region $left $bottom $right $top
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers -clock $clock_layers
suppress_message PPL 70

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# A bus runs along one edge from its first bit; on the west and east edges
# the same offsets give inputs and outputs matching heights.
proc place_bus {ports edge layer start pitch} {
  global die_width die_height
  set position $start
  foreach port $ports {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set band_bottom [expr {$core_y + $macro_height}]
set band_top    [expr {$core_top - $macro_height}]
set center      [expr {$die_width / 2}]

# Requests and results north, over the request port and result buffer
set north [concat req_valid req_ready [bits req_data 96] res_valid res_ready [bits res_data 40]]
place_bus $north north $pin_layer_ns [expr {$center - $north_pitch * [llength $north] / 2}] $north_pitch

# Tile port, test controls, clocks and resets south
set south [concat bist_hold bist_drained bist_sel bist_start [bits bist_elem 3] bist_busy \
  [bits bist_fail 16] test_mode scan_en \
  tile_ar_valid tile_ar_ready [bits tile_ar_addr 40] \
  clk rst_n fsw_rst_n ring_clk ring_rst_n \
  tile_r_valid tile_r_ready tile_r_last [bits tile_r_resp 2] [bits tile_r_data 256]]
place_bus $south south $pin_layer_ns [expr {$center - $south_pitch * [llength $south] / 2}] $south_pitch

# Frame-store bus over the north macro row, ring over the south one
set fsw_start [expr {$band_top + $bus_offset}]
place_bus [concat fsw_in_valid [bits fsw_in_data 288]] west $pin_layer_we $fsw_start $bus_pitch
place_bus [concat fsw_out_valid [bits fsw_out_data 288]] east $pin_layer_we $fsw_start $bus_pitch
set ring_start [expr {$core_y + $ring_offset}]
place_bus [concat ring_in_valid [bits ring_in_data 56]] west $pin_layer_we $ring_start $ring_pitch
place_bus [concat ring_out_valid [bits ring_out_data 56]] east $pin_layer_we $ring_start $ring_pitch

# One scan chain per eighth of the band, west in and east out
set scan_pitch [expr {($band_top - $band_bottom) / $scan_chains}]
set scan_start [expr {$band_bottom + $scan_pitch / 2}]
place_bus [bits $scan_in_port $scan_chains] west $pin_layer_scan $scan_start $scan_pitch
place_bus [bits $scan_out_port $scan_chains] east $pin_layer_scan $scan_start $scan_pitch

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
if {[check_pins] + [check_macros] > 0} {
  exit 1
}

write_stage 2_floorplan

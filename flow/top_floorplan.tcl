# ===========================================================================
# top_floorplan.tcl  Slices in a row over the spine, pins by query
# ===========================================================================

source [file join [file dirname [info script]] top_settings.tcl]

read_kit
read_verilog $build/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Round up to a multiple of step
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ---------------------------------------------------------------------------
# Slices by query
# ---------------------------------------------------------------------------
set slices [slices]
if {[llength $slices] != $slice_count} {
  puts "Error: [llength $slices] instances of $slice_master found, $slice_count expected"
  exit 1
}
set slice_cell   [[lindex $slices 0] getMaster]
set slice_width  [um [$slice_cell getWidth]]
set slice_height [um [$slice_cell getHeight]]

lassign [site_size] site_width row_height

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------
# A slice origin on this grid puts the slice's own rows and its M4, M5 and
# M6 pin tracks on the top's.
set grid_x 0.432
set grid_y 8.64

set pitch    [snap [expr {$slice_width + $channel_width}] $grid_x]
set slice_x0 [snap [expr {$die_margin + $column_width}] $grid_x]
set slice_y  [snap [expr {$die_margin + $spine_height}] $grid_y]
set east     [expr {$slice_x0 + ($slice_count - 1) * $pitch + $slice_width}]

set core_width  [snap [expr {$east + $slice_x0 - 2 * $die_margin}] $site_width]
set core_height [snap [expr {$slice_y + $slice_height + $port_strip - $die_margin}] $row_height]
set die_width   [expr {$core_width + 2 * $die_margin}]
set die_height  [expr {$core_height + 2 * $die_margin}]
set core_top    [expr {$die_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Slice row
# ---------------------------------------------------------------------------
# All slices stand R0, so that each one's east pins meet the next one's
# west pins at the same height across the channel.
set x $slice_x0
foreach inst $slices {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}
set channel [expr {$pitch - $slice_width}]

# ---------------------------------------------------------------------------
# Keep-outs, rows and taps
# ---------------------------------------------------------------------------
# Rows stop short of each slice, so that their rails, which straddle the
# row edges, stay off the slice's blocked layers, and the wires from the
# slice's edge pins have room to drop to the cells.
cut_rows -endcap_master $tap_master -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# A hard blockage and no rows in each channel, so that it holds no cells
set channels {}
set x [expr {$slice_x0 + $slice_width}]
for {set k 1} {$k < $slice_count} {incr k} {
  lappend channels [list $x $slice_y [expr {$x + $channel}] [expr {$slice_y + $slice_height}]]
  set x [expr {$x + $pitch}]
}
foreach box $channels {
  close_region {*}$box
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

set_routing_layers -signal $signal_layers -clock $clock_layers
suppress_message PPL 70

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The centre of a pin of slice k in die coordinates
proc slice_pin {k name} {
  global slices dbu
  set inst [lindex $slices $k]
  set mterm [[$inst getMaster] findMTerm $name]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}] \
               [expr {($y + ([$box yMin] + [$box yMax]) / 2) / double($dbu)}]]
}

# Requests and results north, each right over the pin of its slice
for {set k 0} {$k < $slice_count} {incr k} {
  set pairs [list req_valid\[$k\] req_valid req_ready\[$k\] req_ready \
                  res_valid\[$k\] res_valid res_ready\[$k\] res_ready]
  for {set i 0} {$i < 96} {incr i} {
    lappend pairs "req_data\[[expr {96 * $k + $i}]\]" "req_data\[$i\]"
  }
  for {set i 0} {$i < 40} {incr i} {
    lappend pairs "res_data\[[expr {40 * $k + $i}]\]" "res_data\[$i\]"
  }
  foreach {port pin} $pairs {
    set x [lindex [slice_pin $k $pin] 0]
    place_pin -pin_name $port -layer $pin_layer_ns -location [list $x $die_height] -force_to_die_boundary
  }
}

# Bus and ring on the die edges at the height of the end slices' pins
set first 0
set last  [expr {$slice_count - 1}]
foreach {prefix width} {fsw_in_data 288 ring_in_data 56} {
  foreach port [concat [string map {_data _valid} $prefix] [bits $prefix $width]] {
    set y [lindex [slice_pin $first $port] 1]
    place_pin -pin_name $port -layer $pin_layer_we -location [list 0 $y] -force_to_die_boundary
  }
}
foreach {prefix width} {fsw_out_data 288 ring_out_data 56} {
  foreach port [concat [string map {_data _valid} $prefix] [bits $prefix $width]] {
    set y [lindex [slice_pin $last $port] 1]
    place_pin -pin_name $port -layer $pin_layer_we -location [list $die_width $y] -force_to_die_boundary
  }
}

# South edge, with JTAG and the chain inputs at the west end over the TAP
# and the ring master, clocks, resets and the AXI port at the middle, and
# the chain outputs at the east end
proc place_south {ports start} {
  global pin_layer_ns pin_pitch_ns
  set x $start
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer_ns -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch_ns}]
  }
}

set west_end [concat tck trst_n tms tdi tdo scan_en test_mode [bits scan_in 8]]
place_south $west_end [expr {$slice_x0 + 4.0}]

set middle [concat clk rst_n fsw_rst_n ring_clk ring_rst_n \
  axi_arvalid axi_arready [bits axi_araddr 40] [bits axi_arid 3] [bits axi_arlen 8] \
  [bits axi_arsize 3] [bits axi_arburst 2] \
  axi_rvalid axi_rready axi_rlast [bits axi_rid 3] [bits axi_rresp 2] [bits axi_rdata 256]]
place_south $middle [expr {$die_width / 2 - $pin_pitch_ns * [llength $middle] / 2}]

set east_end [bits scan_out 8]
place_south $east_end [expr {$east - 4.0 - $pin_pitch_ns * [llength $east_end]}]

if {[check_pins] > 0} {
  exit 1
}

# ---------------------------------------------------------------------------
# Slice legality
# ---------------------------------------------------------------------------
set core   [$block getCoreArea]
set faults 0
foreach inst $slices {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: slice $name lies outside the core"
    incr faults
  }
  if {[$inst getOrient] ne "R0"} {
    puts "Error: slice $name stands [$inst getOrient], not R0"
    incr faults
  }
}
for {set k 1} {$k < $slice_count} {incr k} {
  set left  [um [[[lindex $slices [expr {$k - 1}]] getBBox] xMax]]
  set right [um [[[lindex $slices $k] getBBox] xMin]]
  if {$right - $left <= 0} {
    puts "Error: neighbouring slices overlap"
    incr faults
  } elseif {$right - $left > 12.0 + 1e-6} {
    puts "Error: a channel of [expr {$right - $left}] um is wider than 12 um"
    incr faults
  }
}
if {$faults > 0} {
  exit 1
}

set report [open $reports/2_floorplan_size.rpt w]
puts $report [format "%-22s %10.3f x %.3f um" "slice" $slice_width $slice_height]
puts $report [format "%-22s %10.3f um" "channel" $channel]
puts $report [format "%-22s %10.3f um" "west column" [expr {$slice_x0 - $die_margin}]]
puts $report [format "%-22s %10.3f um" "east column" [expr {$die_margin + $core_width - $east}]]
puts $report [format "%-22s %10.3f um" "spine" [expr {$slice_y - $die_margin}]]
puts $report [format "%-22s %10.3f um" "port strip" [expr {$core_top - $slice_y - $slice_height}]]
puts $report [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
close $report

write_stage 2_floorplan

# ===========================================================================
# top_settings.tcl  Top-level layout settings by stage
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set views        $::env(SLICE_VIEWS)
set slice_master smp_slice
set block_lefs   [list $views/$slice_master.lef]
set block_libs   [list $views/${slice_master}_slow.lib]
# As in the slice: no flop without a scan twin, no latch, and the kit's
# smallest cells stay out for the router.
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* DHLx*_* DLLx*_*
  SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Slices in a row over the spine, with the bus end stages in a column at
# each end. Lengths in um.
set slice_count   8
set channel_width 10.8
set spine_height  30.24
set column_width  11.88
set die_margin    2.16

# Rows over the slices for the buffers of the request and result ports
set port_strip    2.16

# Gap between rows and slices: room beside a slice for the vias down from
# its pins, and a row over and under it, clear of its blocked layers
set slice_halo_x  1.08
set slice_halo_y  0.27

set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layer_ns  M5
set pin_layer_we  M6
set pin_pitch_ns  0.384

set tap_distance  25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# M7 straps join the slices' M6 block pins and the spine's rails; over the
# slices, where no rail needs a via stack, a second set stands between
# them. M8 and M9 carry 2 um supply pairs, six to a bump pitch, one pair
# under each row and column of bumps, so that every 16 um pad covers a strap
# of its own net. With the slices' 93.5 mW each, pairs of 1.6 um twice to a
# bump pitch and no second M7 set read 6.7% of static drop against the top's
# 1.9% share; the drop was in the mesh and the M7 straps over the slices.
set rail_width    0.018
set m7_width      0.544
set m7_spacing    0.288
set m7_pitch      10.8
# The first pair stands in the middle of the west column's rows, so that no
# rail there is more than 5.5 um from a strap of its net. With the first
# pair at the column's outer edge, the cells at its slice side sat 9.5 um of
# rail from it and read 2.6% of static drop at 7.5 mW. A pair every 5.4 um
# would do the same everywhere, but its via stacks overflowed the spine.
set m7_offset     4.82
set mesh_width    2.0
set mesh_spacing  2.0
set mesh_pairs    6
set bump_pitch    50.0
set bump_pad      16.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chain k runs through the spine's segment k and then slices 0 to 7. The
# TAP's flops on tck stay off the chains.
set scan_chains        8
set scan_clocks        {clk ring_clk}
set scan_lockup        DLLx1_ASAP7_75t_R
set scan_enable_port   scan_en
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_in_port       scan_in
set scan_out_port      scan_out

# First stages of the synchronizers, by register name
set sync_first_stage {\.meta(_n)?(\\?\[[0-9]+\\?\])?\$}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density   0.55
set port_buffer     BUFx2_ASAP7_75t_R
set test_mode_port  test_mode
set place_seed      1
set max_wire_length 100

# ---------------------------------------------------------------------------
# Repeated steps
# ---------------------------------------------------------------------------
# The slices in channel order, by the index in their instance names
proc slices {} {
  global slice_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

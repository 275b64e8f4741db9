# ===========================================================================
# top_settings_route.tcl  Top settings from the clock tree on
# ===========================================================================

source [file join [file dirname [info script]] top_settings.tcl]

# ---------------------------------------------------------------------------
# Clock tree and repair after it
# ---------------------------------------------------------------------------
# The slices' views by corner: setup at SS, hold at FF. Their clock pins
# carry the slices' own insertion delay, to which the tree is balanced.
set repair_corners       {SS FF}
set block_libs_by_corner [dict create \
  SS [list $views/${slice_master}_slow.lib] \
  TT [list $views/${slice_master}_typical.lib] \
  FF [list $views/${slice_master}_fast.lib]]
# Trunks from the spine's middle to the slices' clock pins: one buffer a
# quarter of a slice pitch, the leaves just under the pins. Heights in um.
set clock_trunk_master  BUFx12f_ASAP7_75t_SL
set clock_leaf_master   BUFx8_ASAP7_75t_SL
set clock_trunk_step    66.0
set clock_trunk_layers  M6:M7
set clk_trunk_y         16.2
set ring_trunk_y        8.1
set clock_leaf_y        29.7
# Delay buffers that even the leaves out, with a first guess above their
# delay at SS in ps
set clock_delay_master  BUFx2_ASAP7_75t_R
set clock_delay_step    30.0

set cts_buffers      {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root         BUFx12f_ASAP7_75t_SL
set cts_max_skew     40
set cts_buffer_distance 60

# The trunks along the 1 mm spine run on M6 and M7 alone, and the tree is
# built on M6's resistance. Built on M5's estimate and routed on M4 to M7
# through the spine's crowded rows, with their wide rule dropped there, the
# trunks came out 200 ps apart between branches.
set clock_layers     M6-M7
set clock_wire_layer M6
set setup_margin     30
set hold_margin      10
# Hold reserve on the clocked outputs, in ps (flat timing's reference)
set output_hold_reserve 20
set area_per_period  20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set route_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_end_iteration 64
# Each threshold's implant needs fillers of its own.
set fill_masters     {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ---------------------------------------------------------------------------
# Repair on the routed design
# ---------------------------------------------------------------------------
# Hold aims 15 ps past the clock: flat timing read the output ports' hold
# 9 ps below this stage's figure, since there the ports count from a mean
# arrival that takes in the slices' registers.
set eco_setup_margin 5
set eco_hold_margin  15

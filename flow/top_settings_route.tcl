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
# delay at SS in ps. They share the threshold of the tree's buffers and of
# the slices' trees, so that a balance made at SS holds at FF.
set clock_delay_master  BUFx2_ASAP7_75t_SL
set clock_delay_step    30.0
# Registers that take the core clock's inputs through buffers alone form
# entry groups of their own, balanced apart from the spine's other sinks,
# and clocked this much ahead of the target at SS, in ps. None: 20 ps
# ahead at the tree stage came out 3.5 ps ahead after routing, and reversed
# at FF. The inputs that make a register an entry register follow.
set clock_entry_advance {clk 0.0 ring_clk 0.0}
set clock_entry_inputs  {fsw_in_* axi_r* axi_arready res_ready* req_*}

set cts_buffers      {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root         BUFx12f_ASAP7_75t_SL
# The layout holds registers on port paths within 30 ps of their clock's
# mean (sign-off allows 5% of the period, 50 ps), so a tree's own skew stays
# well under that.
set cts_max_skew     20
set cts_buffer_distance 60

# The trunks along the 1 mm spine run on M6 and M7 alone, and the tree is
# built on M6's resistance. Built on M5's estimate and routed on M4 to M7
# through the spine's crowded rows, with their wide rule dropped there, the
# trunks came out 200 ps apart between branches.
set clock_layers     M6-M7
set clock_wire_layer M6
set setup_margin     30
# The tree stage repairs hold on placement estimates to 5 ps past the clock;
# the routed stage mends what routing takes from that, endpoint by endpoint.
set hold_margin      5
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
# Hold aims 12 ps past the clock, so that sign-off, whose extraction read up
# to 6.4 ps less hold than this stage's own, keeps 5 ps or more at FF. Flat
# timing counts the ports from the same named registers as this stage.
set eco_setup_margin 5
set eco_hold_margin  12
# The kit's hold cells, kept out of every other step with the smallest
# cells, serve both hold repairs. One HB4xp67 gives 34 ps at FF and 67 at
# SS for 1.4 times a BUFx2's area, where a BUFx2 gives 13 and 24, and they
# have the buffers' footprints.
set hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Cells of the routed design's hold repair, smallest first, with their
# least delay at SS and FF in ps, and the setup slack at SS that an
# endpoint keeps beyond 1.2 times its cells' delay there
set hold_cells [dict create \
  BUFx2_ASAP7_75t_R   {SS 24.0 FF 12.5} \
  HB2xp67_ASAP7_75t_R {SS 35.0 FF 18.0} \
  HB4xp67_ASAP7_75t_R {SS 66.0 FF 33.5}]
set hold_setup_reserve 15.0
set hold_rounds      3

# ---------------------------------------------------------------------------
# Port registers and references
# ---------------------------------------------------------------------------
# Ports without a budget of their own: clocks, resets and test modes
set unbudgeted_ports {clk ring_clk tck rst_n fsw_rst_n ring_rst_n trst_n test_mode scan_en}
# Registers on port paths stay within this distance of their clock's mean
# arrival, in ps. The layout aims at 30 (sign-off allows 50), and sign-off's
# mean reads up to 8 ps later than the layout's. The named reference
# registers stay within the second.
set port_register_window  22.0
set port_reference_window 5.0
# The tree stage, and the routed stage again, delay registers on port paths
# that lie more than the pull ahead of the mean at SS, by delay buffers of
# about the step, in ps. Routing put the bus entry column 15 ps earlier
# than the tree stage's estimate.
set port_register_pull 12.0
set port_register_step 14.0

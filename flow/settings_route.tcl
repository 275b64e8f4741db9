# ===========================================================================
# settings_route.tcl  Slice settings from the clock tree on
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------------------
# Clock tree and repair after it
# ---------------------------------------------------------------------------
# Corners read together from the tree on: setup at SS, hold at FF
set repair_corners   {SS FF}
set cts_buffers      {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root         BUFx12f_ASAP7_75t_SL
set cts_max_skew     40
set macro_clock_pin  clk
set bank_clock_buffer BUFx8_ASAP7_75t_SL

# Area is cheap at this utilization: repair may spend up to 20% of area for
# 1% of the period.
set area_per_period  20

# Hold aims 15 ps past the clock: flat timing reads hold inside a block a
# few ps worse than the block alone.
set hold_margin      15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Global routing keeps a quarter of each layer's tracks for the detailed
# router, M2 more for the cells' pin access.
set route_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_end_iteration 64
# Each threshold's implant needs fillers of its own.
set fill_masters     {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ---------------------------------------------------------------------------
# Repair on the routed design
# ---------------------------------------------------------------------------
set eco_setup_margin 5
set eco_hold_margin  15

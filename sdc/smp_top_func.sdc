# ===========================================================================
# smp_top_func.sdc  Top-level constraints, functional mode
# ===========================================================================
# Times in ps, capacitances in fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck      -period 40000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Clock edges at every pin of the trees, gates and bank clocks included
set_max_transition 80 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Slice pins
# ---------------------------------------------------------------------------
set slice_bist_sel    [get_pins g_slice*/bist_sel]
set slice_clk_resets  [get_pins {g_slice*/rst_n g_slice*/fsw_rst_n}]
set slice_ring_resets [get_pins g_slice*/ring_rst_n]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Resets through their synchronizers, clock gates under their enables
set_case_analysis 0 [get_ports test_mode]

# Synthesis and layout read this file with scan_en free, so that the shift
# paths get their hold repair at the core clock. Sign-off sets SIGNOFF_MODE
# and holds the functional values.
if {[info exists ::SIGNOFF_MODE]} {
    # Scan shift off, the flops take their functional data
    set_case_analysis 0 [get_ports scan_en]
    # BIST select low at every slice, the banks serve samples
    set_case_analysis 0 $slice_bist_sel
} else {
    # scan_en changes only while the clocks stop or shift at 100 MHz, so
    # layout times its own paths over ten core periods, the shift period.
    # Supported by the scan-shift simulation's check scan_en_settled: no
    # core clock edge comes within one shift period after scan_en changes.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
    # It also reaches the scan muxes of the ring registers, where the
    # crossing bound below would hold it to one core period.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# ---------------------------------------------------------------------------
# Outside drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from a named register's clock pin once the tree is
# built. The pin nearest the mean arrival, which the helper would pick, moves
# with any change of the tree and took the worst port figures 2 ps with it.
# Each named register lay within 1.5 ps of its clock's mean arrival at SS
# and FF in the release 1.2 layout, and the routed repair stage fails when
# one lies more than 5 ps from it.
source /opt/signoff/sdc.tcl
proc at_register {clock pin} {
    set measured [at_mean_arrival $clock]
    if {[llength $measured] > 2} {
        return [list -clock $clock -reference_pin [get_pins $pin]]
    }
    return $measured
}
set core [at_register clk      {u_bist_ctrl.g_stage[4].u_stage.fail_data_out[6]$_DFF_P_/CLK}]
set ring [at_register ring_clk {u_ring_master.pass_data_q[46]$_DFF_P_/CLK}]
set jtag [at_register tck      {u_tap.response_q[48]$_DFFE_PN0P_/CLK}]

# ---------------------------------------------------------------------------
# clk: warp requests (north)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 400 [get_ports {req_valid* req_data*}]
set_input_delay  {*}$core -min 0   [get_ports {req_valid* req_data*}]
set_output_delay {*}$core -max 400 [get_ports req_ready*]
set_output_delay {*}$core -min 0   [get_ports req_ready*]

# ---------------------------------------------------------------------------
# clk: results (north)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 450 [get_ports res_ready*]
set_input_delay  {*}$core -min 0   [get_ports res_ready*]
set_output_delay {*}$core -max 450 [get_ports {res_valid* res_data*}]
set_output_delay {*}$core -min 0   [get_ports {res_valid* res_data*}]

# ---------------------------------------------------------------------------
# clk: AXI4 read port (south, middle of the spine)
# ---------------------------------------------------------------------------
set axi_in  [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay  {*}$core -max 550 $axi_in
set_input_delay  {*}$core -min 0   $axi_in
set_output_delay {*}$core -max 550 $axi_out
set_output_delay {*}$core -min 0   $axi_out

# ---------------------------------------------------------------------------
# clk: frame-store bus (west edge in, east edge out)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 450 [get_ports {fsw_in_valid fsw_in_data*}]
set_input_delay  {*}$core -min 0   [get_ports {fsw_in_valid fsw_in_data*}]
set_output_delay {*}$core -max 450 [get_ports {fsw_out_valid fsw_out_data*}]
set_output_delay {*}$core -min 0   [get_ports {fsw_out_valid fsw_out_data*}]

# ---------------------------------------------------------------------------
# clk: test (south)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 400 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------------------
# ring_clk: outside register ring (west edge in, east edge out)
# ---------------------------------------------------------------------------
set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ---------------------------------------------------------------------------
# tck: JTAG (south)
# ---------------------------------------------------------------------------
set_input_delay  {*}$jtag -max 10000 [get_ports {tms tdi}]
set_input_delay  {*}$jtag -min 0     [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 10000 [get_ports tdo]
set_output_delay {*}$jtag -min 0     [get_ports tdo]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# The resets are asynchronous and reach registers only through the
# synchronizers of the spine and the slices. Each reaches every synchronizer
# within one period of its domain: a path into a slice ends at the slice's
# timing view, which carries the slice's own half of that period. Supported
# by sign-off's crossing check on the reset entries and by the bench's
# resets_min run, which asserts and releases each reset at a falling edge of
# its own clock, at a phase of the other clocks that drifts through the run.
set_max_delay 1000  -ignore_clock_latency -from [get_ports {rst_n fsw_rst_n}] -to [all_registers -data_pins]
set_max_delay 1000  -ignore_clock_latency -from [get_ports {rst_n fsw_rst_n}] -to $slice_clk_resets
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]        -to [all_registers -data_pins]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]        -to $slice_ring_resets
# trst_n clears the TAP through the flops' own reset pins, bounded to a
# quarter of the TCK period like the other JTAG pins. Supported by the
# bench's tap run, which pulses trst_n with tck stopped.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n fsw_rst_n ring_rst_n trst_n}]

# ---------------------------------------------------------------------------
# Crossings between clk, ring_clk and tck
# ---------------------------------------------------------------------------
# Every crossing is a four-phase handshake, whose request and acknowledge
# pass two-flop synchronizers while its fields are held, or a status level
# (the BIST status, the core's reset state) through a two-flop synchronizer.
# The delay to the first stage is therefore bounded to one period of the
# faster clock and hold is left out. Supported by sign-off's crossing check
# on the synchronizer and qualified entries, and by the RTL assertions
# ap_ring_request_stable and ap_ring_response_stable, which check in the
# bench runs that a handshake's fields stay still while its request or
# acknowledge is raised.
set_max_delay 1000  -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000  -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000  -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks tck]
set_max_delay 1000  -ignore_clock_latency -from [get_clocks tck]      -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tck]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks {ring_clk tck}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {clk tck}]
set_false_path -hold -from [get_clocks tck]      -to [get_clocks {clk ring_clk}]

# ===========================================================================
# smp_slice_bist.sdc  Slice constraints, at-speed memory BIST mode
# ===========================================================================
# Times in ps, capacitances in fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Clock edges at every pin of the trees, gates and bank clocks included
set_max_transition 80 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bank macros have one typical view only, so their cells take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift off, the flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# Resets through their synchronizers, clock gates under their enables
set_case_analysis 0 [get_ports test_mode]
# The bank array's registered BIST select. Flops of this kit have only QN,
# which carries the complement.
set bank_select_qn [get_pins -of_objects [get_cells *bank_array.select*] -filter "direction == output"]
# Select high, so QN low: the banks belong to the BIST engine
set_case_analysis 0 $bank_select_qn

# ---------------------------------------------------------------------------
# Outside drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ---------------------------------------------------------------------------
# clk: warp requests (north)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 480 [get_ports {req_valid req_data*}]
set_input_delay  {*}$core -min 0   [get_ports {req_valid req_data*}]
set_output_delay {*}$core -max 480 [get_ports req_ready]
set_output_delay {*}$core -min 0   [get_ports req_ready]

# ---------------------------------------------------------------------------
# clk: results (north)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 530 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 530 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data*}]

# ---------------------------------------------------------------------------
# clk: tile fetch (south, to the spine)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 350 [get_ports {tile_ar_ready tile_r_valid tile_r_data* tile_r_resp* tile_r_last}]
set_input_delay  {*}$core -min 0   [get_ports {tile_ar_ready tile_r_valid tile_r_data* tile_r_resp* tile_r_last}]
set_output_delay {*}$core -max 350 [get_ports {tile_ar_valid tile_ar_addr* tile_r_ready}]
set_output_delay {*}$core -min 0   [get_ports {tile_ar_valid tile_ar_addr* tile_r_ready}]

# ---------------------------------------------------------------------------
# clk: frame-store bus (west in, east out, slice to slice)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 500 [get_ports {fsw_in_valid fsw_in_data*}]
set_input_delay  {*}$core -min 0   [get_ports {fsw_in_valid fsw_in_data*}]
set_output_delay {*}$core -max 500 [get_ports {fsw_out_valid fsw_out_data*}]
set_output_delay {*}$core -min 0   [get_ports {fsw_out_valid fsw_out_data*}]

# ---------------------------------------------------------------------------
# clk: BIST controller (south, from its stage at the slice tap)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 350 [get_ports {bist_hold bist_sel bist_start bist_elem*}]
set_input_delay  {*}$core -min 0   [get_ports {bist_hold bist_sel bist_start bist_elem*}]
set_output_delay {*}$core -max 350 [get_ports {bist_drained bist_busy bist_fail*}]
set_output_delay {*}$core -min 0   [get_ports {bist_drained bist_busy bist_fail*}]

# ---------------------------------------------------------------------------
# clk: test (south, chains west to east)
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max 700 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------------------
# ring_clk: register ring (west in, east out, slice to slice)
# ---------------------------------------------------------------------------
set_input_delay  {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# The resets are asynchronous and reach registers only through the
# synchronizers, so their delay to a register is bounded to half a period of
# the domain, the other half being the top's. Supported by sign-off's
# crossing check on the reset entries and by the bench's resets_min run,
# which asserts and releases each reset midway between two edges of its own
# clock, at a phase of the other clock that drifts through the run.
set_max_delay 500  -ignore_clock_latency -from [get_ports {rst_n fsw_rst_n}] -to [all_registers -data_pins]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]        -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {rst_n fsw_rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------
# Every crossing is a four-phase handshake, whose request and acknowledge
# pass two-flop synchronizers while its fields are held, or the core's reset
# state through a two-flop synchronizer. The delay to the first stage is
# therefore bounded to one core period and hold is left out. Supported by
# sign-off's crossing check on the synchronizer and qualified entries, and by
# the RTL assertions ap_ring_request_stable and ap_ring_response_stable, which
# check in the bench runs that a handshake's fields stay still while its
# request or acknowledge is raised.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

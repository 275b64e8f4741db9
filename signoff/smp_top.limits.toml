# ---------------------------------------------------------------------------
# smp_top.limits.toml  Sampler top-level sign-off limits
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# Planned size ceiling for the top's own logic: twice its estimate of 14,000 cells
cells = 28000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Core clock at the fabric rate
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

# Core clock during scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Register ring clock, asynchronous
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# JTAG clock, asynchronous
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.010, 0.030]

# Any generated or gated clock
[[timing.clock]]
name           = ["*"]
modes          = ["func", "shift", "bist"]
uncertainty_ns = [0.010, 0.030]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Warp requests
[[timing.port]]
name      = ["req_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Results
[[timing.port]]
name      = ["res_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4 read port, far side of the fabric
[[timing.port]]
name      = ["axi_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Frame-store write bus pass-through
[[timing.port]]
name      = ["fsw_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# JTAG, a quarter of the TCK period each side
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every timed port during scan shift at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outside driver and load of every port
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift", "bist"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Layers and power
# ---------------------------------------------------------------------------
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The top's share of the 3% static drop at 1.25 times full-load power
[limits]
ir_drop_pct = 1.9

# ---------------------------------------------------------------------------
# Throughput and bus latency
# ---------------------------------------------------------------------------
# Lowest slice's samples per 1,000 cycles, every slice rebuilding every 1,024 samples
[[goal]]
figure = "bench_refill_rate_milli"
min    = 800

# Frame-store bus, fsw_in to fsw_out
[[goal]]
figure = "bench_bus_latency_cycles"
min    = 10
max    = 10

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Top outline frozen at RTL freeze: 1064.826 x 299.160 um, eight slices at
# their frozen outline in a row, channels of at most 12 um, the south spine
# and the bus end columns.
[[goal]]
figure = "die_area_um2"
max    = 318560

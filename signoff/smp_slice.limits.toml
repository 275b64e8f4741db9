# ---------------------------------------------------------------------------
# smp_slice.limits.toml  Sampler slice sign-off limits
# ---------------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the slice estimate of 27,000 cells
cells = 54000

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

# Any generated or gated clock
[[timing.clock]]
name           = ["*"]
modes          = ["func", "shift", "bist"]
uncertainty_ns = [0.010, 0.030]

# ---------------------------------------------------------------------------
# Layers and power
# ---------------------------------------------------------------------------
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# The slice share of the 3% static drop at 1.25 times full-load power
[limits]
ir_drop_pct = 0.5

# ---------------------------------------------------------------------------
# Throughput and latency
# ---------------------------------------------------------------------------
# Samples per 1,000 cycles while a tile is rebuilt every 1,024 samples
[[goal]]
figure = "bench_refill_rate_milli"
min    = 800

# Samples per 1,000 cycles between refills
[[goal]]
figure = "bench_steady_rate_milli"
min    = 1000

# Request to result, without refill writes
[[goal]]
figure = "bench_max_latency_cycles"
max    = 22

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Slice outline frozen at RTL freeze: 120.042 x 260.280 um, the die that
# the 50% utilization target gave (46.2% of the core outside the banks,
# routed). The top's row of slices is built on it.
[[goal]]
figure = "die_area_um2"
max    = 31250

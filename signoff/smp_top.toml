# ---------------------------------------------------------------------------
# smp_top.toml  Sign-off configuration of the sampler top level
# ---------------------------------------------------------------------------
include = ["signoff/smp_top.limits.toml", "signoff/smp_top.ports.toml"]
design  = "designs/smp_top.json"

[files]
synth = "build/smp_top/1_synth.v"
def   = "build/smp_top/9_final.def"
gds   = "build/smp_top/9_final.gds"

# ---------------------------------------------------------------------------
# Kit macros, simulated by the project's own models
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# The hardened slice, by its abstract and timing views
# ---------------------------------------------------------------------------
[[macro]]
name = "smp_slice"
lef  = "build/smp_top/slice/smp_slice.lef"
gds  = "build/smp_slice/9_final.gds"
lib  = { slow = "build/smp_top/slice/smp_slice_slow.lib", typical = "build/smp_top/slice/smp_slice_typical.lib", fast = "build/smp_top/slice/smp_slice_fast.lib" }

# ---------------------------------------------------------------------------
# Modes, each with its own constraints
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/smp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/smp_top_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["sdc/smp_top_bist.sdc"]

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "smp_ring_stop"
text   = ["end else if (!ack_sync) begin"]
reason = "ack is always seen low in START, so the wait arm of this test is unreachable, and the exclusion takes the covered arm of the line with it. A handshake leaves CLOSE only once ack is seen low, and a ring reset of its minimum 4 ring_clk cycles outlasts the few clk cycles that the slice registers take to drop ack after req falls, and the two synchronizer stages back."

[[coverage.exclude]]
module = "smp_ring_master"
text   = ["end else if (!spine_ack_sync) begin"]
reason = "The spine's ack is always seen low in SPINE_REQ, so the wait arm of this test is unreachable, and the exclusion takes the covered arm of the line with it. A spine access leaves SPINE_DROP only once ack is seen low, and after a ring reset a packet needs at least its 4 reset cycles and 8 stop hops to come back for the spine, while the spine registers drop ack a few clk cycles after req falls."

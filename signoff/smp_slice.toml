# ---------------------------------------------------------------------------
# smp_slice.toml  Sign-off configuration of the sampler slice
# ---------------------------------------------------------------------------
include = ["signoff/smp_slice.limits.toml", "signoff/smp_slice.ports.toml"]
design  = "designs/smp_slice.json"

[files]
synth = "build/smp_slice/1_synth.v"
def   = "build/smp_slice/9_final.def"
gds   = "build/smp_slice/9_final.gds"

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
# Modes, each with its own constraints
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/smp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/smp_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["sdc/smp_slice_bist.sdc"]

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "smp_ring_stop"
text   = ["end else if (!ack_sync) begin"]
reason = "ack is always seen low in START, so the wait arm of this test is unreachable, and the exclusion takes the covered arm of the line with it. A handshake leaves CLOSE only once ack is seen low, and a ring reset of its minimum 4 ring_clk cycles outlasts the few clk cycles that the slice registers take to drop ack after req falls, and the two synchronizer stages back."

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched by location after a first placement, each chain ending in a lockup latch that drives its scan output. The RTL ties the scan outputs low."

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches at the end of every scan segment, open while its clock is low, so that the next segment or the scan output takes the last bit half a cycle later."

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.regs_req", "u_slice_regs.ring_ack"]
reason = "Request and acknowledge of the four-phase register handshake between ring_clk and clk, each into a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync_n"]
reason = "The ring stop sees whether the core is in reset through a two-flop synchronizer, so that an access to a core in reset ends with an error."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.request"]
reason = "Request fields held by the ring stop while its request is raised; the register side takes them only once the synchronized request is seen."

[[crossing]]
scheme = "qualified"
from   = ["u_slice_regs.ring_err", "u_slice_regs.ring_rdata"]
reason = "Response held by the register side while its acknowledge is raised; the ring stop takes it only once the synchronized acknowledge is seen."

[[crossing]]
scheme = "reset"
from   = ["fsw_rst_n"]
to     = ["u_fsw_reset.meta_n"]
reason = "Frame-store reset into its two-flop synchronizer."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta_n"]
reason = "Ring reset into its two-flop synchronizer."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta_n"]
reason = "Core reset into its two-flop synchronizer."

# Synthesis folds the reset synchronizer's test bypass into the reset gating
# of each register with a redundant consensus term, so rst_n stays in those
# cones although test_mode, held low, selects the synchronizer's output. The
# equivalence of the final netlist with the RTL covers that selection.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "Held at 0, test_mode selects the synchronized core reset in every register's reset gating; the raw rst_n is left only in a redundant consensus term of that gating, which cannot change a register."

[[crossing]]
scheme = "other"
from   = ["rst_n", "fsw_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "In test mode the resets bypass their synchronizers by design, and the tester holds them inactive while the chains shift."

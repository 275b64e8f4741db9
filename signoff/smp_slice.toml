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

[[allow]]
what   = "constant_output"
names  = ["tile_ar_addr[0]", "tile_ar_addr[1]", "tile_ar_addr[2]", "tile_ar_addr[3]", "tile_ar_addr[4]", "tile_ar_addr[5]", "tile_ar_addr[6]", "tile_ar_addr[7]", "tile_ar_addr[8]", "tile_ar_addr[9]"]
reason = "A tile fetch starts on a 1 KiB tile, so bits 9:0 of its address are zero (interface, tile fetch ports)."

[[allow]]
what   = "unread_input"
names  = ["req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]"]
reason = "Request bits 92:72 are reserved and ignored (interface, request format)."

[[allow]]
what   = "unread_input"
names  = ["tile_r_data[30]", "tile_r_data[31]", "tile_r_data[62]", "tile_r_data[63]", "tile_r_data[94]", "tile_r_data[95]", "tile_r_data[126]", "tile_r_data[127]", "tile_r_data[158]", "tile_r_data[159]", "tile_r_data[190]", "tile_r_data[191]", "tile_r_data[222]", "tile_r_data[223]", "tile_r_data[254]", "tile_r_data[255]"]
reason = "Each pixel of a tile beat uses bits 29:0 of its 32-bit word, and bits 31:30 are ignored (specification, tile format)."

[[allow]]
what   = "unread_input"
names  = ["tile_r_last"]
reason = "The tile builder counts the 32 beats of its burst, so the last-beat flag is not used (specification, tile build)."

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.regs_req", "u_slice_regs.ring_ack"]
reason = "Request and acknowledge of the four-phase register handshake between ring_clk and clk, each into a two-flop synchronizer. The bench runs test=ring and test=resets_min cover it, the latter with a reset in each cycle of an access."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync_n"]
reason = "The ring stop sees whether the core is in reset through a two-flop synchronizer, so that an access to a core in reset ends with an error. The bench run test=resets_min covers it with a core reset in each cycle of an access."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.request"]
reason = "Request fields held by the ring stop while its request is raised; the register side takes them only once the synchronized request is seen. The RTL assertion ap_ring_request_stable in the ring stop checks the hold in the bench runs."

[[crossing]]
scheme = "qualified"
from   = ["u_slice_regs.ring_err", "u_slice_regs.ring_rdata"]
reason = "Response held by the register side while its acknowledge is raised; the ring stop takes it only once the synchronized acknowledge is seen. The RTL assertion ap_ring_response_stable in the slice registers checks the hold in the bench runs."

[[crossing]]
scheme = "reset"
from   = ["fsw_rst_n"]
to     = ["u_fsw_reset.meta_n"]
reason = "Frame-store reset into its two-flop synchronizer. The bench runs test=reset_fsw and test=resets_min cover it, the latter at its minimum length."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta_n"]
reason = "Ring reset into its two-flop synchronizer. The bench runs test=reset_ring and test=resets_min cover it, the latter at its minimum length."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta_n"]
reason = "Core reset into its two-flop synchronizer. The bench runs test=reset_core and test=resets_min cover it, the latter at its minimum length."

# ---------------------------------------------------------------------------
# Power: full-load window of the workload run, bank power for IR
# ---------------------------------------------------------------------------
# The window lies inside the workload's rebuild phase, which the bench marks
# as full_load_from_ns and full_load_to_ns. Each bank counts at the larger of
# the kit Liberty's power in this window and the requirement's figure times
# its busiest bank's enable duty (1.5 mW x 0.9704 = 1.456 mW for the 256x32
# kind, 2.5 mW x 0.9758 = 2.439 mW for the 256x64 kind); macro_mw adds the
# shortfall. The kit Liberty gives every bank 2.84 to 2.88 mW in this window
# (1.345 pJ each clock edge and 0.13 mW of leakage), more than either
# figure, so the shortfall is zero for both kinds and macro_mw adds nothing.
# The specification's power section gives the table.
[power]
from_ns = 3510
to_ns   = 13500

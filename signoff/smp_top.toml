# ---------------------------------------------------------------------------
# smp_top.toml  Sign-off configuration of the sampler top level
# ---------------------------------------------------------------------------
include = ["signoff/smp_top.limits.toml", "signoff/smp_top.ports.toml", "signoff/smp_top.bumps.toml"]
design  = "designs/smp_top.json"

[files]
synth = "build/smp_top/1_synth.v"
def   = "build/smp_top/9_final.def"
gds   = "build/smp_top/9_final.gds"

# ---------------------------------------------------------------------------
# Release 1.2 against release 1.1's top
# ---------------------------------------------------------------------------
# Release 1.1's top held 30,740 placed cells of 4,662.9 um2 and drew 9.11 mW
# of its own at full load. Release 1.2 stays below each, and keeps 5 ps of
# hold slack at FF in every mode. Its hold buffers and pins are checked by
# the project's own targets.
[[goal]]
figure = "placed_cells"
max    = 30739

[[goal]]
figure = "cell_area_um2"
max    = 4662.8

[[goal]]
figure = "own_power_mw"
value  = "internal_power_mw + switching_power_mw + leakage_power_mw"
max    = 9.1

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_bist_FF_ns"
min    = 0.005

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

# No port reaches the items below at the top. The slice bench drives its
# ring stop with a ring of its own and reaches the first two there.
[[coverage.exclude]]
module = "smp_ring_stop"
text   = ["if (refuse)"]
reason = "At the top the ring master sends one access at a time round the loop and waits for its answer, so no stop ever sees a second request while it holds one."

[[coverage.exclude]]
module = "smp_ring_stop"
text   = ["if (send)"]
reason = "At the top nothing else is on the loop while a stop holds its answer, so the answer always leaves at once and the wait arm of this test is unreachable; the exclusion takes the covered arm with it."

[[coverage.exclude]]
module = "smp_bist_ctrl"
text   = ["if (|chain_fail_data[0])"]
reason = "Only a bank that fails its march test sets a chain's fail data, and no port can make a fault-free bank fail. The bench may not reach inside the design to corrupt one."

[[coverage.exclude]]
module = "smp_slice_regs"
text   = ["if (parity_q)"]
reason = "A parity error needs a bank word whose parity bits disagree with its pixels, and every write from the ports stores matching parity. The bench may not reach inside the design to corrupt one."

[[coverage.exclude]]
module = "smp_swizzle"
text   = ["assign status     = check_fail ? STATUS_PARITY : side.status;"]
reason = "A parity failure needs a bank word whose parity bits disagree with its pixels, and every write from the ports stores matching parity. The bench may not reach inside the design to corrupt one."

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "g_slice[0].u_slice/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The spine's flops are swapped for scan flops after the floorplan and stitched by location after a first placement, each chain's spine segment ending in a lockup latch that now drives slice 0's scan input. The RTL runs the scan ports straight through the slices. With scan_en low no slice reads its scan inputs, so slice 0's are held for the comparison."

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches at the end of every scan segment, open while its clock is low, so that the next segment takes the last bit half a cycle later."

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]"]
reason = "A tile fetch starts on a 1 KiB tile, so bits 9:0 of its address are zero (interface, AXI read port)."

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "Every tile fetch is one INCR burst of 32 beats of 32 bytes, so the burst length, size and type are fixed at 31, 5 and 1 (interface, AXI read port)."

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_ctrl.done", "u_bist_ctrl.failed", "u_bist_ctrl.running", "u_bist_ctrl.tap_ack", "u_ring_master.spine_req", "u_ring_master.tap_ack", "u_ring_master.tap_busy", "u_spine_regs.ring_ack", "u_tap.bist_req", "u_tap.ring_req"]
reason = "Requests, acknowledges and status of the four-phase handshakes between tck, ring_clk and clk, each into a two-flop synchronizer. The bench runs test=ring, test=tap and test=bist take every one of them through full handshakes."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync_n"]
reason = "The ring master sees whether the spine is in reset through a two-flop synchronizer, so that an access to it in reset ends with an error. The bench run test=reset_core sweeps the core reset across a spine access, and test=ring reads the spine in reset."

[[crossing]]
scheme = "qualified"
from   = ["u_tap.ring_packet", "u_ring_master.tap_request", "u_ring_master.tap_data", "u_ring_master.tap_err"]
reason = "Packet and response of a TAP ring access, held while their request or acknowledge is raised and taken only once it is seen through its synchronizer. The packet has no reset. It is loaded only at the tck edge that takes the TAP from Exit1-DR or Exit2-DR into Update-DR, in a RING_ACCESS scan that will send (bit 56 set, the ring idle at its Capture-DR) and with ring_req low. ring_req rises at the next tck edge, which leaves Update-DR (RTL assertion ap_ring_request_stable). A TAP reset therefore never changes a packet that the ring master may still take. The bench runs test=tap, test=ring and test=resets_min check the outcome of every TAP ring access. test=resets_min also asserts ring_rst_n in each ring_clk cycle of the handshake, and sweeps trst_n across a TAP ring access from 1 ns to 530 ns after ring_req rises, at three phases of tck against ring_clk, checking that each access runs whole or not at all."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.loop_out_data", "u_spine_regs.ring_err", "u_spine_regs.ring_rdata"]
reason = "Request and response of a spine register access, held while their request or acknowledge is raised and taken only once it is seen through its synchronizer. The bench runs test=ring and test=tap check the answer of every spine access, and test=reset_core asserts the core reset in each cycle of one."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta_n", "u_port_reset.meta_n"]
reason = "Core reset into the spine's two-flop synchronizers, the second of which resets the read port's valid and ready alone. The bench run test=resets_min applies it at its minimum length, alone and with the other resets."

[[crossing]]
scheme = "reset"
from   = ["fsw_rst_n"]
to     = ["u_entry_reset.meta_n", "u_exit_reset.meta_n"]
reason = "Frame-store reset into the two-flop synchronizers of the bus end stages. The bench run test=resets_min applies it at its minimum length, alone and with the other resets."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta_n"]
reason = "Ring reset into the ring master's two-flop synchronizer. The bench run test=resets_min applies it at its minimum length, alone, with the other resets and in each cycle of a TAP ring access."

[[crossing]]
scheme = "other"
from   = ["rst_n", "fsw_rst_n", "ring_rst_n"]
to     = ["g_slice[*].u_slice.rst_n", "g_slice[*].u_slice.fsw_rst_n", "g_slice[*].u_slice.ring_rst_n"]
reason = "Each slice takes the three resets into its own two-flop synchronizers, which the slice's own crossing check judges."

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n resets the TAP asynchronously, as the test access port standard asks: its state, instruction and data registers, the ring request, busy capture and response registers, the BIST request and tdo. Nothing outside the TAP reads it. It is released with tms at 1, or at least half a tck period before the first tck edge at which tms counts (interface, resets alone), so the release needs no synchronizer. The ring master and the BIST controller see a request that trst_n drops through their two-flop synchronizers, so each either takes it or misses it, and the ring packet has no reset, so an access that the ring master takes runs with the packet shifted in. The bench run test=resets_min asserts trst_n alone, with the other resets, and across a TAP ring access from 1 ns to 530 ns after ring_req rises; test=tap asserts it with tck stopped and in the middle of a scan, and test=bist during a BIST run."

# ---------------------------------------------------------------------------
# Committed hand-off views
# ---------------------------------------------------------------------------
# The views that chip integration reads first stand under views/; make
# handoff builds them again from the final layout before this run.
[[rebuilt]]
committed = "views/smp_top.lef"
built     = "build/handoff/smp_top.lef"

[[rebuilt]]
committed = "views/smp_top_*.lib"
built     = "build/handoff/smp_top_*.lib"

[[rebuilt]]
committed = "views/smp_top_*.sdc"
built     = "build/handoff/smp_top_*.sdc"

# ---------------------------------------------------------------------------
# Power: full-load window of the workload run
# ---------------------------------------------------------------------------
# Inside the workload's rebuild phase, which the bench marks as
# full_load_from_ns and full_load_to_ns, with 15 ns to spare over 100 seeds.
# The banks' power comes with each slice's own run.
[power]
from_ns = 3575
to_ns   = 6855

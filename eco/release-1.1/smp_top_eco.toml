# ---------------------------------------------------------------------------
# smp_top_eco.toml  Sign-off of the release 1.1 top after its ECO
# ---------------------------------------------------------------------------
include = ["signoff/smp_top.limits.toml", "signoff/smp_top.ports.toml", "signoff/smp_top.bumps.toml"]
design  = "designs/smp_top_eco.json"

[files]
synth = "build/smp_top_eco/1_synth.v"
def   = "build/smp_top_eco/9_final.def"
gds   = "build/smp_top_eco/9_final.gds"

# ---------------------------------------------------------------------------
# What the ECO keeps of the release 1.0 top
# ---------------------------------------------------------------------------
# The start is the release 1.0 top's final DEF as make builds it. The ECO
# moves the reset pins of the TAP's 54 packet flops onto the tie-high nets
# that already hold their set pins, and gives the packet's input muxes a
# select of their own, which loads the packet on entering Update-DR.
[frozen]
start  = "build/smp_top/9_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
except = ["eco_tap_packet_exit", "eco_tap_packet_hold", "eco_tap_packet_load",
          "FILLER_29_2686", "FILLER_29_2688", "FILLER_29_2690", "FILLER_29_2692", "FILLER_29_2693",
          "FILLER_33_2684", "FILLER_33_2686", "FILLER_33_2687",
          "FILLER_34_2694", "FILLER_34_2696", "FILLER_34_2698", "FILLER_34_2700"]
reason = "Release 1.1 ECO. Three cells give the packet's input muxes their own select: eco_tap_packet_exit (OR4, Exit1-DR or Exit2-DR with tms high), eco_tap_packet_hold (OR4, the muxes' hold) and eco_tap_packet_load (inverter, its complement). Each stands in the run of fillers nearest the old select's OR4, whose fillers it replaces, and new fillers close the rest of each run. No other cell is added, removed, resized or moved, and the pins, outline and clock tree are those of release 1.0."

# Every other change is in the wires: the four trst_n buffer nets that lose
# the packet flops, the 14 tie-high nets that gain them, the old select and
# its complement, the two terms kept from it, the new cells' nets and their
# inputs (state bits 3, 2 and 0, tms inverted), the request's net moved back
# to the old complement, and the neighbours that the router moved with them.
[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 32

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
reason = "Packet and response of a TAP ring access, held while their request or acknowledge is raised and taken only once it is seen through its synchronizer. The packet has no reset and changes only at the tck edge that raises the request (RTL assertion ap_ring_request_stable), so a TAP reset leaves it whole for a request that the ring master may still take. The bench runs test=tap, test=ring and test=resets_min check the answer of every TAP ring access, including those cut by a reset in each cycle of the handshake, and test=trst_ring sweeps trst_n across every phase of one and checks that each access taken runs with the whole packet."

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
reason = "trst_n resets the TAP asynchronously, as the test access port standard asks: its state, instruction and data registers, the ring request, busy capture and response registers, the BIST request and tdo. The ring packet has no reset, so a request that the ring master takes after a TAP reset still carries the packet shifted in. Nothing outside the TAP reads trst_n, and the TAP's own side of each handshake leaves the other domain's synchronizers to settle; the bench runs test=trst_ring, test=resets_min and test=bist assert trst_n in every phase of a ring access and of a BIST start."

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

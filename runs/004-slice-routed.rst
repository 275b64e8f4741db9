.. ===========================================================================
.. 004-slice-routed.rst  Slice through clock tree, routing and ECO to GDS
.. ===========================================================================

===================================
004 Slice routed to GDS, first pass
===================================

The slice was taken from its placement (run 002) through the new stages:
clock trees with repair at SS and FF together (``make cts``), global route
with repair (``make groute``), detailed route (``make route``), repair on
the extracted routes and fill (``make eco``), and the final database and
netlist (``make final``). Sign-off ran with ``--only`` on the final DEF
after each round. Layout ran at THREADS=4 up to global route and at 8 for
detailed route; synthesis, floorplan and placement are those of the RTL of
commit ``6c5af76``.

Rounds
======

004a, clock tree. Setup missed by 69 ps at SS, and hold repair put in 5,900
buffers and still missed by 42 ps. Two causes showed in the paths. The
banks' clock pins had been hung straight on the nearest leaves; two 25 fF
bank pins gave ``clkbuf_leaf_96_clk`` an 85 ps slew (271 ps at the far end
of its wire), which cost the lockup latch behind it 67 ps and delayed the
registers on the same leaf. In the flow's own timing (``scan_en`` free),
``scan_en`` also reached the ring registers' scan muxes, where the 1 ns
crossing bound held it to one core period (-60 ps at
``u_ring_stop.u_pass_gate.u_icg/SE``).

::

  Endpoint: u_blend.g_channel[0].s1_h_step[16]$_DFF_P_   slack -69.3 (SS)
  Endpoint: u_ring_stop.u_pass_gate.u_icg (path delay)     slack -60.2 (SS)
  clkbuf_leaf_96_clk/Y  63.3 fF  136.2 ps slew -> scan_lockup_0_1/CLK 271.2 ps

Each bank now gets a buffer of its own, fed from the net that feeds the
nearest ungated leaf, and ``scan_en`` is bounded over the shift period into
the ring domain in the flow's branch of the constraints.

004b, the same stages again. Clock tree +3.7 ps setup at SS and +9.8 ps hold
at FF. Global route left 2 tracks of overflow on 2 edges, both with free
tracks (usage 28.8%), and setup -13.4 ps on one input path. Detailed route
ended with no violation in 12 s. On extracted wires hold fell to -24.2 ps at
FF, and the repair on the routes brought it to +5.2 ps with setup +15.0 ps.
Sign-off then failed the final netlist: the scan enable tree's nets bore
their buffers' names, which the netlist reader refuses
(``scan_enable_0_0``), 57 ports had no buffer, and in shift mode the scan
input missed by 5.09 ns into the ring register that led chain 0::

  fail setup/shift/SS: -5.0861 ns, scan_in[0] to u_ring_stop.request[33]$_DFF_P_/SI

The ring registers' segment now sits in the middle of its chain, so that
every chain starts and ends on the core clock. The scan-enable nets are
named apart from their buffers, and every port gets a buffer.

004c. After repair on the routes, +45.3 ps setup at SS and +6.9 ps hold at
FF. Sign-off's timing, layout and deck checks passed (``--only
timing,logic,layout,decks``): slack in every mode at every corner, routing,
LVS as far as the kit allows (no deck; the banks are black boxes), DRC
(31,323 markers in 11 rules that stock blocks break too, not judged; 71 of
351 windows drawn) and static IR of 0.43% on VDD and 0.42% on VSS. What
remained was configuration: the scan inserted at layout, the lockup latches,
the unread and constant pins and a scheme for every crossing.

004d. The project's clock slew check then read 94 ps at bank 12's clock pin
(func, SS, limit 80 ps): the bank buffers had been placed beside their leaf
buffers and drove up to 70 um of wire. Halfway between, the worst clock slew
of the slice is 62.2 ps.

Figures
=======

The table gives the slice after repair on the routes in each round.

=========================  =========  =========  =========
Figure                     004b       004c       004d
=========================  =========  =========  =========
Setup WNS, SS              +15.0 ps   +45.3 ps   +40.5 ps
Hold WNS, FF               +5.2 ps    +6.9 ps    +9.4 ps
Router violations          0          0          0
Instances with fill        431,582    428,526    430,855
Worst clock slew, SS       n/a        n/a        62.2 ps
=========================  =========  =========  =========

Not run in these rounds: the benches on the netlist, mutants and coverage
(in the whole sign-off runs of run 006). The banks' Liberty is typical only, so every
path through a bank is an estimate.

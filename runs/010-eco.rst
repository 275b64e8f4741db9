.. ===========================================================================
.. 010-eco.rst  Release 1.1 ECO of the TAP ring packet
.. ===========================================================================

==========================================
010 ECO of the TAP ring packet
==========================================

Release 1.0 documented a fault as a usage rule (review finding C12): a
``trst_n`` pulse between two ``tck`` edges cleared the TAP's ring packet
while its request was up, and the ring master, which takes the packet a
few ``ring_clk`` cycles after it sees the request, could take the cleared
packet or a mix of old and cleared bits. Release 1.1 fixes it by a late
change on the routed release 1.0 top. ``rtl/``, ``tb/`` and the layout
scripts of release 1.0 are unchanged, so make still builds the release 1.0
databases, which are the ECO's start.

Review
======

The plan (the packet without a reset) was reviewed before the patch; the
findings are section 7 of the review document. One changed the fix: with
the packet loaded at the edge that raises the request, a ``trst_n`` that
races that edge clears the data and state registers within the packet's
setup time while the request gives a runt, so a mixed packet could still
be taken (E1). The packet is now loaded at the edge that enters Update-DR,
one edge earlier, which makes the change functional. The response
register already loads only while the TAP's own request is up (E2). The
other findings are wording in the interface.

Change
======

The RTL patch (``eco/tap_packet_rtl.patch``) drops the packet's reset and
loads it on entering Update-DR. The ECO stage (``flow/top_eco_tap.tcl``,
``make eco_layout``) makes the same change on the release 1.0 top's final
database, by query:

- The 54 packet flops' ``RESETN`` pins move from four ``trst_n`` buffer
  nets to the 14 tie-high nets that already hold their ``SETN`` pins. Each
  buffer net keeps other TAP loads.
- The packet's input muxes shared their select with the request flop. They
  get one of their own from three new cells: an OR4 that decodes Exit1-DR
  or Exit2-DR with ``tms`` high (state bit 3, the inverted state bits 2
  and 0, ``tms`` inverted), an OR4 that takes it in place of the two
  Update-DR terms, and an inverter for the complement. The muxes' existing
  buffers move to the new select, and the request's next-state gate moves
  back to the old complement.
- Each new cell stands in the run of fillers nearest the old select's OR4
  (rows 29, 33 and 34), and new fillers close the rest of each run.
- Incremental global route, detailed route of the touched nets (no
  violation left), fill, extraction and the final database, DEF, netlist
  and SPEF. The stage takes about 2 min.

The stage's own report (``build/smp_top_eco/reports/9_eco_change.rpt``)::

                               before      after
  setup WNS SS (ps)                32.2       32.2
  hold WNS SS (ps)                 47.2       47.2
  setup WNS FF (ps)               177.4      177.4
  hold WNS FF (ps)                 15.2       15.1
  packet flops rewired               54

The first trial rewired the shared OR4 itself. Sign-off's ``equiv`` and
``rtl`` failed on ``u_tap.ring_req``, whose next state reads the same
select through the complement's buffer, so the request rose one edge early.
The muxes now have their own select and the request keeps the old one.

Frozen figures
==============

Sign-off's ``frozen`` check compares the ECO's DEF with the release 1.0
top's (``signoff/smp_top_eco.toml``). Ports, pins, pin order, outline,
placement and clock tree are unchanged; the base layers differ only by the
names under ``except``.

==================  ======  ========================================================
Figure              Value   Cells or nets
==================  ======  ========================================================
cells_added         3       ``eco_tap_packet_exit``, ``eco_tap_packet_hold``,
                            ``eco_tap_packet_load``
cells_removed       0       (10 fillers replaced and 2 added, listed under except)
cells_resized       0
cells_moved         0
nets_rerouted       32      the 30 that the stage touched, and 2 neighbours
==================  ======  ========================================================

The 30 nets that the stage touched are the four ``trst_n`` buffer nets
(``net3816``, ``net3819``, ``net3820``, ``net8350``), the 14 tie-high nets
(``net8426``, ``net8436`` to ``net8448``), the old select and its
complement (``_12941_``, ``_12943_``, ``net7939``), the two terms kept from
it (``_12931_``, ``_12935_``), the new cells' nets (``eco_net_packet_exit``,
``eco_net_packet_hold``, ``eco_net_packet_load``) and the new OR4's inputs
(``_01732_``, ``_01734_``, ``_13051_``, ``_14429_``).

.. image:: ../doc/images/smp_top_eco_tap.png

The picture (``make eco_picture`` at release 1.1's commit ``d57b20a``,
whose ``flow/eco_picture.py`` draws it) shows those nets in the TAP region
before (left) and after (right), coloured by layer, over the cells they
join; the replaced fillers (left) and new cells (right) are in red.

Bench
=====

The top bench's ``resets_min`` run now sweeps ``trst_n`` across a TAP
ring access (``eco/tap_packet_bench.patch``; 159 points at three ``tck``
to ``ring_clk`` phases). On the release 1.0 RTL it fails, in the project's
simulator, seeds 1 and 2::

  ERROR 208849.8 ns [resets_min] trst_n 12.000 ns after ring_req rose: the write to slice 7 CONTROL did not run, though ring_req was up at a ring_clk edge
  trst_n sweep: 159 points, 89 ran and 70 did not; must run 136, either 15 (0 ran), must not run 8
  BENCH FAIL: 47 errors

On the patched RTL it passes in the project's simulator (seeds 1 and 2)
and in sign-off's bench::

  trst_n sweep: 159 points, 149 ran and 10 did not; must run 136, either 15 (13 ran), must not run 8
  BENCH PASS

A copy of the TAP that keeps its response through ``trst_n`` failed the
new check on the first capture after the reset at every point (159
errors), and one that clears only the packet's stop bits was caught as a
mixed packet (109 errors). Those copies were not kept.

Partial sign-off runs
=====================

On the ECO's layout, before the whole run: ``equiv`` and ``rtl`` 6 of 6
against the patched RTL, ``frozen`` 8 of 8, ``structure``, ``crossings``
13 of 13, ``routing`` 6 of 6, ``slack`` 63 of 63, ``electrical`` 19 of 19.
The scan shift of all 8 top chains and the four-state reset simulation
passed on the ECO netlist.

Whole sign-off with --record
============================

``signoff run signoff/smp_top_eco.toml --record`` on the ECO'd top of
commit ``d457344`` (2 h 28 min at ``-j 4``, while other runs shared the
machine; DRC took 1 h 13 min of it) gave SIGNOFF PASS and wrote the
ECO's figures to ``runs/signoff.csv``::

  PASS  rebuilt      7 of 7 items passed
  PASS  frozen       8 of 8 items passed
        note: base_layers: frozen.except allows 15 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    13 of 13 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS smp_top_eco: 31 passed; not applicable: antenna, faults, record

After the run, the ECO stage's comments changed and its wiring check moved
behind a hook of its own (``b787587``); the stage rebuilt to the same DEF
and netlist (SHA-256 ``ae06b597...`` and ``c8a05371...``).

The netlist simulations ran all twelve bench runs on the ECO netlist,
``resets_min`` with its ``trst_n`` sweep included. The slice is unchanged;
``levels`` read its verdict from run 009. The figures before and after the
ECO are below.

==============================  =====================  ====================
Figure                          Run 009 (release 1.0)  Run 010 (ECO)
==============================  =====================  ====================
Setup slack, worst mode/corner  +29.1 ps (SS)          +29.1 ps (SS)
Hold slack, worst mode/corner   +10.1 ps (FF)          +10.3 ps (FF)
Static IR drop, VDD and VSS     1.25%, 1.41%           1.25%, 1.41%
Power, with the slices          539.2 mW               539.2 mW
Cells synthesized, placed       12,172, 30,737         12,144, 30,740
Wire                            710,779 um             710,774 um
Lines, branches covered         100%, 100%             100%, 100%
Mutants caught                  28 of 30, 19 of 20     28 of 30, 19 of 20
==============================  =====================  ====================

The synthesized count is that of the patched RTL, the reference of the
equivalence check; the layout keeps the release 1.0 netlist with the three
new cells. The three surviving mutants are those of release 1.0. Sign-off's
draw put one mutant in the TAP (``ring_req`` stuck at 1, caught by
``tap``) and none in the changed lines.

Edits of the changed TAP logic
==============================

Since the draw missed the changed lines, six edits of the patched TAP were
run by hand through all twelve top runs in the project's simulator (seed 1),
each in a scratch copy:

=====================================  ========================================
Edit                                   Outcome
=====================================  ========================================
packet reset on ``trst_n`` put back    caught by ``resets_min``:
                                       ``ap_ring_request_stable``
load at the edge leaving Update-DR     caught by ``resets_min``, same assertion
load without ``tms``                   caught by ``resets_min``, same assertion
load without ``!ring_req``             survives: a scan that loads has read
                                       busy 0, so the request is low
load without ``dr[56]``                survives: a scan that sends nothing
                                       loads a packet that nobody takes before
                                       the next sending scan loads its own
load without the busy capture          survives: the ring master already holds
                                       the packet of the access it runs, and
                                       nothing takes the TAP's before the next
                                       sending scan loads its own
=====================================  ========================================

The unchanged file passed all twelve runs in the same set-up.

Own checks
==========

``make own_checks`` on the ECO'd top and the slice of run 009:

=================================  ==========================  =====================
Check                              Figure                      Limit
=================================  ==========================  =====================
SLVT share                         5.2% slice, 3.6% top        28%
Slice utilization, routed          47.5%                       45 to 55%
Channels between slices            10.854 um, no cells         12 um, no cells
Clock slew, every clock pin (SS)   67.7 ps, 65.6 ps            80 ps
Scan shift, every chain            8 and 8 flush               all
Control outputs after reset        none unknown                none
Idle power                         7.72% of 238.4 mW           15%
Two of eight slices busy           28.92% of 238.4 mW          40%
Flat timing, setup                 +9.51 ps (SS)               0
Flat timing, hold                  +8.69 ps (FF)               +5 ps margin
=================================  ==========================  =====================

Each case built to fail a check failed it. Flat timing's worst hold is at
the output ``axi_arid[2]`` (+8.69 ps), the same path as in run 009
(+10.32 ps). The cause was not traced in this run; run 011 traced it to
the clock pin that the output's budget is referenced to, not to the path.
The worst setup path still enters at ``res_ready[5]``, now +9.51 ps.

The standard-cell power at full load reads 238.4 mW against 231.2 mW in run
009, and the partial loads 7.72% and 28.92% against 7.96% and 31.37%. The
bench patch adds a process to the top bench, which changes the random data
that the simulator draws, while the printed bench figures stay the same.
With the release 1.0 RTL and bench on the same ECO netlist and parasitics,
the figures were 231.2 mW, 7.96% and 31.37%, as in run 009.

Continuous integration
======================

A clean clone of ``f5929ff`` passed ``.ci/run`` in 26 min 56 s with an
empty home folder. It built the release 1.0 top and the ECO to the same
DEFs as this run's (SHA-256 ``9d14ded7...`` and ``ae06b597...``), and ran
the benches, mutants and coverage of the ECO's configuration. An earlier
clean clone of ``973a558`` passed in 31 min 52 s while other runs shared
the machine.

Not run
=======

- The release run of 1.1 from a clean checkout under the release bars.
- DRC ran on the 642 windows of 3,210 that sign-off draws.
- The bench's busy bit reading 1 at the first capture after ``trst_n`` is
  not reached: the cut-off access has always ended by then.
- The three surviving edits above have no test, since no port shows them.

.. ===========================================================================
.. 011-release.rst  Release run of release 1.1
.. ===========================================================================

=====================================
011 Release run of release 1.1
=====================================

Release 1.1 is commit ``d57b20a``. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=4``: both
release 1.0 levels from RTL to GDS, the ECO of release 1.1 on the release
1.0 top, the hand-off views, the whole sign-off of the slice and then of the
ECO'd top under the release bars, and the project's own checks. It ended
with exit status 0 after 3 h 53 min (21:27 to 01:20 UTC); a clean-clone
continuous-integration run shared the machine for its last 12 minutes.

Rebuilt layouts
===============

Every layout came out identical to the ones that runs 009 and 010 signed
off (SHA-256 of the DEFs):

================================  ==================  ====================
Database                          SHA-256 (start)     Same as
================================  ==================  ====================
Slice, ``9_final.def``            ``fd2d3463...``     run 009 and run 010
Release 1.0 top, ``9_final.def``  ``9d14ded7...``     run 009 and run 010
ECO'd top, ``9_final.def``        ``ae06b597...``     run 010
================================  ==================  ====================

The ECO stage's own report was that of run 010::

                                 before      after
  setup WNS SS (ps)                32.2       32.2
  hold WNS SS (ps)                 47.2       47.2
  setup WNS FF (ps)               177.4      177.4
  hold WNS FF (ps)                 15.2       15.1
  packet flops rewired               54

Slice
=====

The slice passed all 29 checks that apply under the release bars (56 min
at ``-j 4``)::

  PASS  crossings    11 of 11 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS smp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 009: setup +31.0 ps (SS) and hold +13.9 ps
(FF) over every mode and corner, static drop 0.21% VDD and 0.26% VSS, 66.3
mW, 44,716 cells synthesized and 61,032 placed, 100% of lines and 99.6% of
branches covered, 30 of 30 and 17 of 20 mutants caught.

ECO'd top
=========

The ECO'd top passed all 32 checks that apply under the release bars
(2 h 34 min at ``-j 4``, 56 min of it in DRC on the 642 windows drawn). It
judged the slice by its views and by this run's slice verdict (``levels``),
compared the layout with the release 1.0 top (``frozen``), and held the
committed views equal to the ones just built (``rebuilt``)::

  PASS  rebuilt      7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       8 of 8 items passed
        note: base_layers: frozen.except allows 15 changes
  PASS  rtl          6 of 6 items passed
  PASS  crossings    13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        17 of 17 items passed
        note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     10 of 10 items passed
  PASS  slack        63 of 63 items passed
  PASS  power        5 of 5 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS smp_top_eco: 32 passed; not applicable: antenna, faults

``frozen`` found no change in ports, pins, pin order, outline, placement,
clock tree or base layers outside the names under ``except``, and every
name there matched a change. The ECO's goals gave:

==================  ======  ===========
Goal                Value   Limit
==================  ======  ===========
cells_added         3       3 at most
cells_removed       0       0
cells_resized       0       0
cells_moved         0       0
nets_rerouted       32      32 at most
==================  ======  ===========

==============================  ======================  ====================
Figure                          Run 010 (``--record``)  Run 011 (release)
==============================  ======================  ====================
Setup slack, worst mode/corner  +29.1 ps (SS)           +29.1 ps (SS)
Hold slack, worst mode/corner   +10.3 ps (FF)           +10.3 ps (FF)
Static IR drop, VDD and VSS     1.25%, 1.41%            1.25%, 1.41%
Power, with the slices          539.2 mW                539.2 mW
Cells synthesized, placed       12,144, 30,740          12,144, 30,740
Wire                            710,774 um              710,774 um
Lines, branches covered         100%, 100%              100%, 100%
Mutants caught                  28 of 30, 19 of 20      28 of 30, 19 of 20
==============================  ======================  ====================

The worst drop on both rails is still at the middle of ``g_slice[1]``'s M6
pins (x = 205.17 um). The three surviving mutants are those of release 1.0
(a case arm for a level that bank 10 never holds, a constant bit of an
unused swizzle row, the BUILDS counter's carry after 65,536 builds).

Own checks
==========

``make own_checks`` ran after the two sign-off runs, on their netlists and
parasitics and on the final databases. Each passed, and each case built to
fail it failed as it must.

=================================  ==========================  =====================
Check                              Figure                      Limit
=================================  ==========================  =====================
SLVT share                         5.2% slice, 3.6% top        28%
Slice utilization, routed          47.5%                       45 to 55%
Channels between slices            10.854 um, no cells         12 um, no cells
Clock slew, every clock pin (SS)   67.7 ps, 65.6 ps            80 ps
Scan shift, every chain            8 and 8 flush               all
Control outputs after reset        none unknown                none
Bank power (power_banks)           shortfall 0 for both kinds  no macro_mw
Idle power                         7.72% of 238.4 mW           15%
Two of eight slices busy           28.92% of 238.4 mW          40%
Flat timing, setup                 +9.51 ps (SS)               0
Flat timing, hold                  +8.69 ps (FF)               +5 ps margin
GDS cases                          3 of 3 refused              all refused
=================================  ==========================  =====================

Flat timing's worst paths
-------------------------

Run 010 left open why flat timing's worst hold fell from +10.32 ps (run
009) to +8.69 ps, while its worst setup rose from +7.60 to +9.51 ps. Flat
timing of the release 1.0 top (run 009's netlists and parasitics, ``func``
at SS and at FF, run by hand with ``FLAT_TOP_OUT`` on them) was compared
with run 011's, path by path:

- The worst paths are the same in both: hold from
  ``u_tile_arbiter.arid_q[2]`` to the output ``axi_arid[2]`` at FF, setup
  from the input ``res_ready[5]`` into ``g_slice[5]``'s result buffer at
  SS. Their data takes the same cells and delays in both. The run 009
  record called that worst hold one inside the slices; it is at this top
  output.
- The constraints set each port's delay against the core clock's arrival
  at the clock pin nearest the mean arrival (``at_mean_arrival``). That pin
  differs between the two timings. At FF it moved from ``g_slice[3]``'s
  ``u_tile_builder.g_bank[5].u_queue.g_lane[3].data_reg[24]`` to
  ``g_slice[2]``'s ``u_tile_builder.g_bank[3].u_queue.g_lane[0].data_reg[30]``,
  which arrives 0.87 ps earlier and shares less of the clock trunk with the
  launch (clock reconvergence pessimism 18.51 ps against 21.01 ps): the
  1.63 ps of hold. At SS it moved from ``g_slice[7]``'s
  ``u_bank_array.g_bank[5].u_bank.read_pixel[18]`` to ``g_slice[2]``'s
  ``g_filter[2].u_bilinear.g_channel[1].s1_product[6]``, 1.90 ps earlier:
  the 1.91 ps of setup.

So no path got slower or faster: the reference of the ports' budgets moved
between flops whose arrivals differ by under 2 ps. Why the mean moved
across them was not traced; ``frozen`` found no change in the clock tree.

Continuous integration
======================

A clean clone of ``d57b20a`` passed ``.ci/run`` with an empty home folder
in 32 min 20 s, while the release run's own checks and a second clean
clone shared the machine. That second clone, of ``e10c323`` (this record
and the release notes), passed in 31 min 43 s. Both rebuilt the three DEFs
above to the same SHA-256.

Not run
=======

- DRC ran on the windows that sign-off draws, 71 of the slice's 351 and
  642 of the top's 3,210; the others were not checked.
- No fault entry is listed, so the release's fault check had nothing to
  plant (``faults`` not applicable at both levels).
- The twelve top bench runs in the project's simulator are not part of
  ``make signoff``; they were run on the patched sources for run 010 (all
  pass) and not again here. Sign-off's bench and netlist simulations ran
  them in this run.
- The release 1.0 top (``signoff/smp_top.toml``) was built, as the ECO's
  start, but not signed off again; its run 009 stands.

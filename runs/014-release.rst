.. ===========================================================================
.. 014-release.rst  Release run of release 1.2
.. ===========================================================================

=================================
014 Release run of release 1.2
=================================

Release 1.2 is commit ``35a3d71``. A clean clone of it, with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=4``: both
levels from RTL to GDS (the release 1.1 slice and the release 1.2 top), the
hand-off views, the whole sign-off of the slice and then of the top under
the release bars, and the project's own checks. It ended with exit status
0 after 3 h 54 min (08:38 to 12:33 UTC).

Rebuilt layouts
===============

Both layouts came out identical to the ones that run 013 signed off, and
the slice to release 1.1's (SHA-256):

================================  ==================  ===========================
File                              SHA-256 (start)     Same as
================================  ==================  ===========================
Slice, ``9_final.def``            ``fd2d3463...``     runs 009, 011 and 013
Slice, ``9_final.gds``            ``8ba9bcfd...``     runs 011 and 013
Top, ``9_final.def``              ``49dd7933...``     run 013
Top, ``9_final.gds``              ``1e48c85a...``     run 013
================================  ==================  ===========================

The hand-off manifest (``build/handoff/manifest.txt``) names commit
``35a3d71`` with a clean tree.

Slice
=====

The slice passed all 29 checks that apply under the release bars (62 min
at ``-j 4``)::

  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  corners      14 of 14 items passed
  PASS  rtl          7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 71 of the die's 351 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       24 of 24 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          30 of 30 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS smp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of runs 009 and 011: setup +31.0 ps (SS) and hold
+13.9 ps (FF) over every mode and corner, static drop 0.21% VDD and 0.26%
VSS, 66.3 mW, 44,716 cells synthesized and 61,032 placed, 100% of lines
and 99.6% of branches covered, 30 of 30 and 17 of 20 mutants caught (the
same three control survivors).

Top
===

The top passed all 31 checks that apply under the release bars (2 h 31
min at ``-j 4``, from 10:01 UTC; DRC on the 642 drawn windows ended last,
at 9,022 s). It judged the slices by their views and by this run's slice
verdict (``levels``), and held the committed views equal to the hand-off
views just built (``rebuilt``)::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        17 of 17 items passed
        note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     10 of 10 items passed
  PASS  rtl          6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  macros       7 of 7 items passed
  PASS  power        5 of 5 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       33 of 33 items passed
  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          31 of 31 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 642 of the die's 3210 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS smp_top: 31 passed; not applicable: frozen, antenna, faults

Every figure equals run 013's (the ``--record`` run on the same layout),
and ``record`` found every recorded figure of ``runs/signoff.csv`` met.
Release 1.1's figures (run 011) stand beside them:

============================================  ===================  ===================
Figure                                        Release 1.1 (011)    Release 1.2 (014)
============================================  ===================  ===================
Setup at SS, hold at FF, every mode           +29.1 ps, +10.3 ps   +40.0 ps, +7.6 ps
Registers on port paths from the mean (SS)    29.7 ps              16.0 ps
Placed cells, cell area                       30,740, 4,662.9 um2  24,551, 4,149.5 um2
Top's own power at full load                  9.11 mW              7.99 mW
Power with the slices                         539.2 mW             538.1 mW
Static drop, VDD and VSS                      1.25%, 1.41%         1.25%, 1.41%
Wire                                          710,774 um           687,188 um
Coverage, lines and branches                  100%, 100%           100%, 100%
Mutants, all and control                      28 of 30, 19 of 20   28 of 30, 19 of 20
============================================  ===================  ===================

The goals (``[goals]`` of the top's configuration) gave:

===========================  ===========  =================
Goal                         Value        Limit
===========================  ===========  =================
placed_cells                 24,551       30,739 at most
cell_area_um2                4,149.5      4,662.8 at most
own_power_mw                 7.99         9.1 at most
hold at FF, func/shift/bist  +7.6 ps      +5 ps at least
die_area_um2                 318,553      318,560 at most
bus latency                  10 cycles    exactly 10
refill rate                  920          800 at least
===========================  ===========  =================

The ``clocks`` check read the registers on port paths within 16.0 ps of
the core clock's mean at SS (15.3 ps at FF), within 5.2 ps for
``ring_clk`` and 2.1 ps for ``tck``; its limit at the core clock is 50 ps
(5% of the period) in ``func`` and ``bist``. The worst drop on both rails
is still at the middle of ``g_slice[1]``'s M6 pins (x = 205.17 um). The
three surviving top mutants are those of releases 1.0 and 1.1.

Own checks
==========

``make own_checks`` ran after the two sign-off runs, on their netlists and
parasitics and on the final databases. Each passed, and each case built to
fail one failed as it must.

=================================  ============================  =====================
Check                              Figure                        Limit
=================================  ============================  =====================
Hold buffers at the top            2,259                         4,100 at most
Pins and die against release 1.1   2,416 pin shapes, 0 differ    none may differ
SLVT share                         5.2% slice, 6.4% top          28%
Slice utilization, routed          47.5%                         45 to 55%
Channels between slices            10.854 um, no cells           12 um, no cells
Clock slew, every clock pin (SS)   67.7 ps slice, 71.0 ps top    80 ps
Scan shift, every chain            8 and 8 flushed               all
Control outputs after reset        none unknown                  none
Flat timing, setup                 +33.73 ps (SS)                0
Flat timing, hold                  +7.55 ps (FF)                 +5 ps margin
Bank power (power_banks)           shortfall 0 for both kinds    no macro_mw
Standard cells, full load          237.3 mW                      for the record
Idle power                         7.88% of 237.3 mW             15%
Two of eight slices busy           29.11% of 237.3 mW            40%
GDS cases                          3 of 3 refused                all refused
=================================  ============================  =====================

The clock slew figures are read on sign-off's SS extraction; the CI run of
``5be063a`` read 70.7 ps at the top on the check's own. Flat timing's worst
figures equal run 013's (setup +33.73 ps at SS, hold +7.55 ps at FF, both
in ``func`` and ``bist``). Its worst paths through a slice pin were
``res_ready[6]`` into ``g_slice[6]``'s result buffer for setup at SS
(+55.63 ps) and ``req_data[381]`` into ``g_slice[3]``'s request port for
hold at FF (+9.94 ps).

Continuous integration
======================

The continuous-integration run of ``35a3d71`` (``.ci/run`` on a clean
checkout, empty home folder) passed in 27 min 53 s, before this release run.
A clean clone of ``cf521e9`` (this record, the README and the release
notes) passed ``.ci/run`` with an empty home folder in 27 min 57 s, after
the release run, and rebuilt both levels to the DEFs above
(``49dd7933...`` and ``fd2d3463...``).

Not run
=======

- DRC ran on the windows that sign-off draws, 71 of the slice's 351 and
  642 of the top's 3,210; the others were not checked.
- No fault entry is listed, so the release's fault check had nothing to
  plant (``faults`` not applicable at both levels).
- The twelve top bench runs in the project's simulator are not part of
  ``make signoff``; sign-off's bench and netlist simulations ran them in
  this run. ``make hold_classes`` and the pictures were not run again: the
  layout is run 013's, byte for byte.

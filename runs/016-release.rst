.. ===========================================================================
.. 015-release.rst  Release run of release 1.3
.. ===========================================================================

=================================
015 Release run of release 1.3
=================================

Release 1.3 is commit ``63a5b38``. It mends three handshake assertions,
corrects comments of the RTL and of the routing settings, and adds a test
for each assertion fault. A clean clone of it, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS='--release -j 8' THREADS=4``: the layout
at 4 threads, as in every release run, and sign-off at 8 cores. It ended with exit
status 0 after 2 h 43 min (00:20 to 03:04 UTC).

Run 015 ran the same command on the same commit and was cut off during
the top's sign-off, when its machine was shut down. Its build folder was
lost, so none of its figures are used here.

Faults and tests
================

``ap_ring_request_stable`` in the TAP judged a change of the ring packet by
the state and ``ring_req`` sampled at the next ``tck`` edge. A legal
``trst_n`` between the loading edge and that edge moves the state to
Test-Logic-Reset, so the assertion failed although the packet had changed
on entering Update-DR with no request up. Its consequent is now taken with
``$past`` at the loading edge, and holds the whole load condition: Exit1-DR
or Exit2-DR with TMS 1, ``RING_ACCESS`` selected, the ring idle at
Capture-DR, bit 56 set and no request up.

``ap_ring_request_stable`` in the ring stop and ``ap_ring_response_stable``
in the slice registers were off while ``$time < 100``. No RTL file sets a
time unit, so the guard lasted 100 of whatever unit the compiler carried
into the RTL. Each module now keeps a flag, outside synthesis, that the
first clock edge with the synchronized reset low sets. That edge resets
every register of the module, and the assertion is off until the flag is
set.

The other handshake assertions were read for the same cause. The ring
master's two and the spine registers' one take their condition at the edge
that makes the change they judge (``|=>`` from the acknowledge or request
before that edge), and their resets act at clock edges, under ``disable
iff``. The ring stop's term ``regs_req`` is sampled one edge after the
change that it judges, but the stop's reset is synchronous and disables
the check while it lasts, so no legal input fails it. They are unchanged.

Each test below was run on a copy of the tree with ``rtl/`` of ``f85fa8b``
(before) and on ``63a5b38`` (after):

==========================  ============================================  =========================================
Test                        Before                                        After
==========================  ============================================  =========================================
Top bench, run ``tap``:     FAIL at 34,863 ns, at the first ``tck``       PASS; the bench 17 of 17 items, its runs
``trst_n`` 1, 7.5, 19 and   edge after the release:                       66 s in all
30 ns after ``tck`` stops   ``ap_ring_request_stable`` in ``smp_tap``
in Update-DR of a write
``make bench_time_unit``:   FAIL from seed 1 (ring stop, 8.377 ns) and    PASS from all four starts
RTL at 1 ps, four starts    from all ones (slice registers, 1.5 ns)
``make bench_unit_case``:   no assertion from any start: the 100-unit     PASS: the ring stop's assertion at
RTL at 1 us, each module    guard lasts 100 us (the ring stop case ends   138.6 ns and the slice registers' at
breaking its handshake      on the bench's own check, the slice           124.5 ns, from every start
                            registers case passes)
==========================  ============================================  =========================================

The top bench's test joined the ``tap`` run, since sign-off takes at most
12 runs a level and the top had 12. The before runs were ``signoff run
signoff/smp_top.toml --only bench`` (16 of 17 items passed) and the two
make targets in the copy, beside this release run; the after runs are this
release run and the CI run below.

Release 1.1's three TAP edits that survived the bench (run 010) were run
again through sign-off's twelve top bench runs (``signoff run
signoff/smp_top.toml --only bench``), each in a scratch copy of
``63a5b38``. The load without ``dr[56]`` is now caught: ``reset_ring``,
``tap``, ``ring`` and ``resets_min`` fail on ``ap_ring_request_stable``
(13 of 17 items pass; the earliest failure is at 6,748 ns in
``reset_ring``). The load without ``!ring_req`` and the load without the
busy capture still pass all 17 bench items, because no bench scan loads a
packet while a request is up or after a capture that read busy 1 with the
request already low.

Rebuilt layouts
===============

Synthesis ignores the assertions, and the flags stand outside it, so both
netlists are those of release 1.2 (compared byte for byte with a synthesis
of the before copy, whose ``rtl/`` is that of ``f85fa8b``). Every layout
stage ran again, since the routing settings' comments changed, and gave
release 1.2's databases (SHA-256):

================================  ==================  ==============================
File                              SHA-256 (start)     Same as
================================  ==================  ==============================
Slice, ``1_synth.v``              ``45c72e28...``     synthesis of the before copy
Top, ``1_synth.v``                ``42932dc0...``     synthesis of the before copy
Slice, ``9_final.def``            ``fd2d3463...``     runs 009, 011, 013 and 014
Slice, ``9_final.gds``            ``8ba9bcfd...``     runs 011, 013 and 014
Top, ``9_final.def``              ``49dd7933...``     runs 013 and 014
Top, ``9_final.gds``              ``1e48c85a...``     runs 013 and 014
================================  ==================  ==============================

The hand-off manifest (``build/handoff/manifest.txt``) names commit
``63a5b38`` with a clean tree.

Slice
=====

The slice passed all 29 checks that apply under the release bars (39 min
at ``-j 8``, 00:33 to 01:12 UTC)::

  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  coverage     4 of 4 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      14 of 14 items passed
  PASS  slack        54 of 54 items passed
  PASS  bench        16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  rtl          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 71 of the die's 351 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  clocks       24 of 24 items passed
  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          30 of 30 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS smp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 014: setup +31.0 ps (SS) and hold +13.9 ps
(FF) over every mode and corner, static drop 0.26% at most, 66.3 mW,
44,716 cells synthesized and 61,032 placed, 100% of lines and 99.6% of
branches covered, 30 of 30 and 17 of 20 mutants caught (the same three
control survivors).

Top
===

The top passed all 31 checks that apply under the release bars (1 h 39
min at ``-j 8``, 01:12 to 02:51 UTC; DRC on the 642 drawn windows ended
last, at 5,913 s). It judged the slices by their views and by this run's
slice verdict (``levels``), and held the committed views equal to the
hand-off views just built (``rebuilt``)::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        17 of 17 items passed
        note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
  PASS  placement    4 of 4 items passed
  PASS  crossings    13 of 13 items passed
  PASS  coverage     10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        5 of 5 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       33 of 33 items passed
  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          31 of 31 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 642 of the die's 3210 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF PASS smp_top: 31 passed; not applicable: frozen, antenna, faults

Every figure equals run 014's: setup +40.0 ps at SS and hold +7.6 ps at FF
in every mode, registers on port paths within 16.0 ps of the core clock's
mean, 24,551 placed cells and 4,149.5 um2, 7.99 mW of the top's own power
and 538.1 mW with the slices, static drop 1.41% at most, 687,188 um of
wire, 100% of lines and branches covered, 28 of 30 and 19 of 20 mutants
caught (the same three survivors). ``record`` found every recorded figure
of ``runs/signoff.csv`` met, and the ten goals passed as in run 014.

Own checks
==========

``make own_checks`` ran after the two sign-off runs (02:51 to 03:04 UTC).
Each passed, and each case built to fail one failed as it must:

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
Slice bench, RTL at 1 ps           4 of 4 starts pass            all
Slice bench, RTL at 1 us, cases    2 of 2 cases, every start     every start stops
                                   stops on the assertion        on the assertion
Flat timing, setup                 +33.73 ps (SS)                0
Flat timing, hold                  +7.55 ps (FF)                 +5 ps margin
Standard cells, full load          237.3 mW                      for the record
Idle power                         7.88% of 237.3 mW             15%
Two of eight slices busy           29.11% of 237.3 mW            40%
GDS cases                          3 of 3 refused                all refused
=================================  ============================  =====================

The figures equal run 014's. Flat timing's worst paths through a slice pin
were again ``res_ready[6]`` into ``g_slice[6]``'s result buffer for setup
at SS (+55.63 ps) and ``req_data[381]`` into ``g_slice[3]``'s request port
for hold at FF (+9.94 ps).

Continuous integration
======================

A clean clone of ``63a5b38`` passed ``.ci/run`` with an empty home folder
in 32 min 22 s (00:20 to 00:53 UTC, beside this release run). It ran
``bench_time_unit`` and ``bench_unit_case`` (both passed), mutants of 30
of 30 and 17 of 20 (slice) and 28 of 30 and 19 of 20 (top), and rebuilt
both levels to the DEFs above. A clean clone of ``7ead7ca``, which adds
this record, passed it again in 28 min 17 s (03:11 to 03:40 UTC).

Not run
=======

- DRC ran on the windows that sign-off draws; the others were not checked.
- No fault entry is listed, so the release's fault check had nothing to
  plant (``faults`` not applicable at both levels).
- ``bench_unit_case`` checks that each assertion is on after the first
  reset at 1 us; with the slice registers' case the bench's own checks
  pass, so that fault is seen by the assertion alone.
- The flag is set by the first clock edge with the synchronized reset low,
  also where a random start holds that reset low for one edge before the
  bench's reset arrives. That edge resets every register of the module, so
  the check is then sound, but it starts before the bench's own reset.
- ``make hold_classes`` and the pictures were not run again: the layouts
  are run 014's, byte for byte.

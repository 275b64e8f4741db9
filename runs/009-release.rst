.. ===========================================================================
.. 009-release.rst  Release runs of both levels
.. ===========================================================================

=====================================
009 Release runs
=====================================

Release 1.0 is commit ``2b84a33``. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=4``: both levels
from RTL to GDS at eight threads (about 5 min), the hand-off views, the
whole sign-off of the slice and then of the top under the release bars, and
the project's own checks. Both levels rebuilt to DEFs identical to those of
an earlier clean clone of ``a2a5561``, whose layout inputs are the same.
A clean clone of ``2b84a33`` passed ``.ci/run`` in 19 min 41 s while the
top's release run shared the machine.

Before the release
==================

Three changes came after run 008 and were tried by partial runs on the
layouts that ``a2a5561`` builds before the release commit was made:

- The slice RTL's ring handshake assertions are held off for the first
  100 ns (``dfd9cc0``). The top's netlist simulations (``--only gatesim``)
  passed 24 of 24.
- The top's clocked outputs are repaired for hold against a 20 ps reserve
  (``c14c838``). Flat timing on the partial runs' parasitics passed every
  endpoint in every mode at SS and FF, setup +7.60 ps and hold +10.32 ps.
- The top bench's reset tasks return only once the release has landed
  (``267cc5b``). The project's simulator had failed the runs
  ``reset_ring`` and ``resets_min``: the ring access that followed a ring
  reset read the reset still low in the same time step, because the
  release was a nonblocking assignment, and gave up at once. Sign-off's
  simulator makes such an assignment in an initial block blocking, with a
  warning, and passed. All 12 top runs now pass in the project's
  simulator, and sign-off's bench check passes with unchanged figures.

A release run compares its figures with the record and cannot write it, so
a partial top run with ``--record`` renewed the layout and slack figures
that the output repair moved (``2b84a33``). Its power figure held only the
top's own cells, since the slices' power comes with the levels check, and
was not taken.

Slice
=====

The slice passed all 29 checks that apply under the release bars (45 min at
``-j 4``)::

  PASS  crossings    11 of 11 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS smp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's layout is the one of run 008, and its figures are unchanged.
They are listed below.

==============================  ====================
Figure                          Run 009
==============================  ====================
Setup slack, worst mode/corner  +31.0 ps
Hold slack, worst mode/corner   +13.9 ps
Static IR drop, VDD and VSS     0.21%, 0.26%
Power in the full-load window   66.3 mW
Cells synthesized, placed       44,716, 61,032
Die                             31,245 um2 (frozen)
Wire                            516,721 um
Lines, branches covered         100%, 99.6%
Mutants caught                  30 of 30, 17 of 20
==============================  ====================

DRC ran the deck on 71 of the die's 351 windows, as sign-off draws them,
and found no marker outside the 11 rules that stock blocks break too.

Top
===

The top passed all 31 checks that apply under the release bars (1 h 52 min
at ``-j 4``, most of it in DRC on the 642 windows drawn). It judged the
slice by its views and by the slice run's verdict (levels), counted each
slice at that run's 66.26 mW, and held the committed views equal to the ones
just built (rebuilt)::

  PASS  rebuilt      7 of 7 items passed
  PASS  crossings    13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  coverage     10 of 10 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        5 of 5 items passed
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS smp_top: 31 passed; not applicable: frozen, antenna, faults

The figures of runs 008 and 009 are listed below.

==============================  ====================  ====================
Figure                          Run 008               Run 009
==============================  ====================  ====================
Setup slack, worst mode/corner  +42.0 ps              +29.1 ps (SS)
Hold slack, worst mode/corner   +7.0 ps (FF)          +10.1 ps (FF)
Static IR drop, VDD and VSS     1.25%, 1.41%          1.25%, 1.41%
Power, with the slices          538.8 mW              539.2 mW (9.1 mW own)
Cells synthesized, routed       12,172, 29,828        12,172, 30,737
Hold buffers                    7,705                 8,286
Wire                            703,642 um            710,779 um
Lines, branches covered         99.5%, 99.1%          100%, 100%
Mutants caught                  pass                  28 of 30, 19 of 20
==============================  ====================  ====================

The output repair at the clock tree stage added hold buffers on the
clocked outputs, which cost setup on the paths beside them; setup is still
29 ps clear. The netlist simulations passed from every start state. The
worst drop on both rails is still at the middle of ``g_slice[1]``'s M6
pins (x = 205.17 um). The three surviving top mutants are those listed in
the README; no port shows them.

Own checks
==========

The project's own checks ran after the two sign-off runs, on their
netlists and parasitics and on the final databases. Each passed, and each
case built to fail it failed as it must.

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
Idle power                         7.96% of 231.2 mW           15%
Two of eight slices busy           31.37% of 231.2 mW          40%
Flat timing, setup                 +7.60 ps (SS)               0
Flat timing, hold                  +10.32 ps (FF)              +5 ps margin
=================================  ==========================  =====================

Flat timing's worst setup path enters at ``res_ready[5]`` and ends in
slice 5's result buffer; its worst hold is at the top output
``axi_arid[2]`` at FF (first written here as inside the slices; run 011
read the path)::

  func   SS   setup   7.60   hold  36.17   PASS
  func   FF   setup 174.48   hold  10.32   PASS
  (shift and bist alike; the 500 ps case failed on setup as it must)
  FLAT TIMING PASS

The whole ``make signoff`` took 2 h 53 min.

Not run
=======

- DRC ran on the windows that sign-off draws, 71 of the slice's 351 and
  642 of the top's 3,210; the others were not checked.
- No fault entry is listed, so the release's fault check had nothing to
  plant (``faults`` not applicable at both levels).
- The bench runs of the top in the project's own simulator are not part
  of ``make signoff``; they were run by hand on ``267cc5b`` (all 12 pass).

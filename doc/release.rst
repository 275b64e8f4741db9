.. ===========================================================================
.. release.rst  Release notes of snowdrift-smp 1.0
.. ===========================================================================

==========================
snowdrift-smp release 1.0
==========================

Release 1.0 is commit ``2b84a33`` of ``main``, tagged ``release-1.0``. It
holds the sampler top ``smp_top`` with its eight ``smp_slice`` blocks, from
RTL to GDS on ASAP7 at 1.0 GHz at the slow corner, with the views that chip
integration reads. Both levels are signed off: from a clean
checkout of the release commit, the whole sign-off of each level passed
under the release bars (run 009), and so did the project's own checks.

1. Contents
===========

The release commit holds the sources that build both levels and the
committed views of the top. They are listed below. These notes and the run
record of run 009 were added in the commit that follows it, and change
nothing that the build or sign-off reads.

=======================  ===================================================
Item                     Content
=======================  ===================================================
``rtl/``                 RTL of both levels, frozen since commit ``6c5af76``
                         except for the changes named in the README
``sdc/``                 constraints of each level in the functional, scan
                         shift and BIST modes
``flow/``                layout scripts of every stage of both levels, the
                         hand-off views and the GDS merge
``tb/``, ``model/``      testbenches of both levels, reference model and the
                         Murphi models of the slot-order protocol
``tests/``               the project's own checks (targets, netlist
                         simulations, flat timing, power figures)
``signoff/``             sign-off configuration of both levels
``tools/``               how synthesis, layout, simulation and equivalence
                         are run, with the tools' versions
``Makefile``, ``mk/``    the build of both levels, the hand-off and the
                         project's own checks
``views/``               the top's LEF, its timing views at SS, TT and FF and
                         its constraints in each mode
``doc/``                 specification, interface, integration notes, power
                         and drop, and review findings
=======================  ===================================================

2. Views
========

``make handoff`` writes the hand-off of both levels into
``build/handoff/``: the merged GDS, the final database, DEF and netlist,
the LEF abstract, the timing views and SPEF at SS, TT and FF, the
constraints of each mode and a manifest with each file's SHA-256. Each
timing view is written in a session with only its own corner loaded. The
top's LEF, Liberty and SDC are also committed under ``views/``, and the
top's sign-off run holds them equal to the ones just built. In the
release run the manifest gave commit ``2b84a33`` with a clean tree. The
integration notes describe every file.

3. Figures
==========

Every figure below comes from run 009, the release runs on commit
``2b84a33``, whose record gives the reports' lines.

==========================================  ==========================  ==================================
Figure                                      Limit                       Release 1.0
==========================================  ==========================  ==================================
Sign-off, slice                             SIGNOFF PASS                PASS, 29 checks, release bars
Sign-off, top                               SIGNOFF PASS                PASS, 31 checks, release bars
Steady rate, samples per 1,000 cycles       1000                        1000
Rate with a rebuild every 1,024 samples     800 or more                 920
Sample latency without refill writes        22 cycles or less           14
Frame-store bus latency                     exactly 10 cycles           10
Slice setup and hold slack                  0 ps; 5 ps hold at FF       +31.0 ps, +13.9 ps
Top setup and hold slack                    0 ps; 5 ps hold at FF       +29.1 ps, +10.1 ps
Flat timing, every endpoint                 0 ps; 5 ps hold at FF       +7.60 ps, +10.32 ps
Slice outline (frozen)                      31,250 um2                  120.042 x 260.280 um
Top outline (frozen)                        318,560 um2                 1064.826 x 299.160 um
Slice cells, synthesized and routed         ceiling 54,000              44,716 and 61,032
Top's own cells, synthesized and routed     ceiling 28,000              12,172 and 30,737
SLVT share, slice and top                   28% or less                 5.2%, 3.6%
Slice utilization outside the banks         45 to 55%                   47.5%
Channels between slices                     12 um, no cells             10.854 um, none
Clock slew, slice and top (SS)              80 ps                       67.7 ps, 65.6 ps
Static drop of the slice, VDD and VSS       0.5%                        0.21%, 0.26%
Static drop of the top, VDD and VSS         1.9%                        1.25%, 1.41%
Both levels at 1.25 times full load         3%                          1.82%, 2.08%
Power of the top with its slices            for the record              539.2 mW
Standard-cell power, full load              for the record              231.2 mW
Idle and two-of-eight power                 15% and 40% of full load    7.96%, 31.37%
Lines and branches covered, slice           90%                         100%, 99.6%
Lines and branches covered, top             90%                         100%, 100%
Mutants caught, slice                       26 of 30, 14 of 20          30, 17
Mutants caught, top                         26 of 30, 14 of 20          28, 19
==========================================  ==========================  ==================================

The top's routed cells include 8,286 hold buffers. The slices count at the
power of the slice's own run (66.3 mW each, banks included).

4. Known limits
===============

The limits below hold for every figure of this release.

- The bank macros have the kit's typical-only Liberty, with no slow or fast
  view and no account of the enable. Every path through a bank is timed
  from that view under a 10% derate, and the banks' power, with every
  power and drop figure that contains it, is the kit's estimate (2.82 mW a
  bank with its clock running).
- The kit ships no layout for the banks, so the merged GDS holds each bank
  as its LEF outline, and DRC and LVS take the banks at their pins.
- Power comes from an RTL run without cell delays, so glitch power is not
  counted. The drop is static; no dynamic drop or current limit is judged,
  since the kit gives no current limits.
- DRC at sign-off runs the deck on the windows that sign-off draws: 71 of
  the slice's 351 and 642 of the top's 3,210. The other windows were not
  checked in the release runs.
- A ``trst_n`` pulse between two ``tck`` edges clears the TAP's ring
  packet while its request is still raised, so the ring master could take
  mixed bits. The interface says that ``trst_n`` must not be asserted
  during a ring access (review finding C12); the RTL is not changed.
- The top's Liberty views leave out path exceptions that name a
  ``-through`` or ``-to`` point (the reset bounds and the bounds on the
  crossings between clocks). The committed constraints hold them.

5. Open items
=============

No sign-off item is open. The weaknesses below stay listed, each with its
reason.

- The top bench's runs take 44 s in all, over the 40 s that sign-off
  suggests, because the counter-carry checks need 65,560 cycles.
- Three top mutants survive that no port shows: a case arm for a level
  that bank 10 never holds, a constant bit of an unused swizzle row, and
  the BUILDS counter's carry after 65,536 builds. The bars pass (28 of 30
  and 19 of 20).
- Three slice control mutants survive that no port shows. Two drop the
  reset term of a register that follows a signal which is low from a
  reset's first edge on (a bank's ``read_q`` follows ``read_ce``, a filter's ``valid``
  shifts in ``in_valid``), so a reset of its minimum length clears them
  anyway. The third holds ``row_level_q != 4`` true in the tile builder's
  ``row_has_next``, whose other term ``row_y_q[0]`` is 0 at level 4, since
  ``row_y_q`` is the row shifted right once a level. The bars pass (30 of
  30 and 17 of 20).
- The benches end a failing run with ``$finish`` after printing
  ``BENCH FAIL``, so the simulator's exit status is 0 either way. Every
  script of the project judges a run by its ``BENCH PASS`` line.

6. Rebuilding
=============

From a clean checkout of the release commit, with the tools named in the
README installed, ``make signoff`` builds both levels from RTL to GDS, runs
the whole sign-off of the slice and then of the top, and runs the project's
own checks. ``make signoff SIGNOFF_FLAGS=--release`` applies the release
bars, as the release runs did. ``make handoff`` builds the hand-off views,
and ``make views`` writes the committed views again from that build.
Synthesis and layout run at eight threads, at which they repeat exactly.

.. ===========================================================================
.. release.rst  Release notes of snowdrift-smp
.. ===========================================================================

=============================
snowdrift-smp release notes
=============================

Release 1.3 mends three handshake assertions of release 1.2 and the
documents, with the same netlists and layouts. Release 1.2 lays the top out
anew from release 1.1's function to cut its hold buffers. Release 1.1 fixed
one fault of release 1.0 by a late change (ECO) on the release 1.0 top. The
notes of the older releases follow those of 1.3 and are unchanged, but
where a later release changes what they describe. The repository carries
no tags: each release is named by its commit.

1. Release 1.3
==============

Release 1.3 is commit ``63a5b38`` of ``main``. From a clean checkout of
the release commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS='--release -j 8' THREADS=4`` rebuilt both levels from RTL to
GDS, and the whole sign-off of the slice and of the top passed under the
release bars, as did the project's own checks (run 016). The netlists,
DEFs and GDS are release 1.2's, byte for byte. These notes and the run
record of run 016 were added in the commits that follow the release
commit, and change nothing that the build or sign-off reads.

1.1 What changed and why
------------------------

- The TAP's ``ap_ring_request_stable`` failed on a legal ``trst_n`` between
  the edge that loads the ring packet and the next ``tck`` edge, because it
  read the state one edge after the change. It now takes the whole load
  condition at the loading edge.
- ``ap_ring_request_stable`` in the ring stop and ``ap_ring_response_stable``
  in the slice registers were held off for 100 units of an unset time unit.
  They are now off until the first clock edge that sees the module's
  synchronized reset low, at any time unit.
- Comments of the request port and of both levels' routing settings now
  state what the design does; no value changed.
- The documents state the registered refusal of requests after
  ``bist_hold``, the reset values and reserved bits of the registers, the
  TAP's Capture-IR and TAP responses, when ``tile_r_ready`` may be 1 and
  when a burst is outstanding, the sender rule for ``ring_in`` after a ring
  reset, and how to clock a scan capture.
- Tests: the top bench's ``tap`` run asserts ``trst_n`` after the packet
  load with ``tck`` stopped, and ``make bench_time_unit`` and ``make
  bench_unit_case`` build the slice bench with the RTL at 1 ps and 1 us.
  Each failed before its mend (run 016).
- The scripts and patches of release 1.1's late change are kept in
  ``eco/release-1.1/``, outside the build; they run at commit ``d57b20a``.

1.2 For chip integration
------------------------

The hand-off views are release 1.2's but for the manifest's commit. The
integration notes now ask for separate capture cycles of ``clk`` and
``ring_clk`` in scan capture, or masking, and state that ``ring_in`` must
carry no packet until the fourth rising ``ring_clk`` edge after
``ring_rst_n`` rises.

1.3 Figures and open items
--------------------------

Every figure of release 1.2 (section 2.3) stands: the release run of 1.3
(run 016) rebuilt the same netlists, DEFs and GDS, and both sign-off runs
and the own checks gave run 014's figures again. The slice's setup and
hold are +31.0 ps and +13.9 ps, the top's +40.0 ps and +7.6 ps, and flat
timing's +33.73 ps and +7.55 ps.

No sign-off item of run 016 is open. The open items of release 1.2 stand,
with these changes, which the README also lists:

- Of the three TAP edits that survived the bench in release 1.1, the load
  without ``dr[56]`` now fails the TAP's packet assertion. The load without
  ``!ring_req`` and the load without the busy capture still survive.
- The slice registers' handshake assertion is the only check that sees a
  response loaded while ``ring_ack`` is raised.
- The ring stop's and slice registers' assertions start at the first clock
  edge with the module's synchronized reset low, which from a random start
  can come before the bench's own reset.

1.4 Rebuilding
--------------

``make signoff`` in a clean checkout of ``63a5b38`` builds both levels
from RTL to GDS, the hand-off views, and signs both off. Release 1.1's
late change is kept in ``eco/release-1.1/`` and runs at commit
``d57b20a``.


2. Release 1.2
==============

Release 1.2 is commit ``35a3d71`` of ``main``. From a clean checkout of
the release commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release THREADS=4`` rebuilt the release 1.1 slice and the
release 1.2 top from RTL to GDS, and the whole sign-off of the slice and of
the top passed under the release bars, as did the project's own checks
(run 014). Both layouts are the ones that the top's first whole sign-off
with ``--record`` passed (run 013), byte for byte. These notes and the run
record of run 014 were added in the commits that follow the release
commit, and change nothing that the build or sign-off reads.

2.1 What changed and why
------------------------

Release 1.1's top held 8,286 hold buffers, 27% of its 30,740 placed cells.
Run 012 classed them by the path each serves and found six causes: the
input ports' budgets, whose reference register gets no credit for a clock
path shared with the capture register, so that the 5% derates count on
both whole clock paths (6,647 buffers on paths from input ports); registers clocked
after the reference at the ports; a repair on the routed design that
padded endpoints which met hold (4,408 buffers); clock trees tuned again
after the clock tree stage's hold repair; margins above what the limits
and flat timing need; and a repair cell of 12 ps at FF for shortfalls of
up to 60 ps. The cause table in short (run 012 for release 1.1, run 013
for release 1.2; ``make hold_classes``; skew and OCV are release 1.1's
class means at FF in ps, capture clock less launch clock and what the 5%
derates add):

======================  ===========  =========  ===========  ======================================
Class                   Release 1.1  Skew, OCV  Release 1.2  Release 1.1's causes (run 012)
======================  ===========  =========  ===========  ======================================
bus entry               2,440        28, 32     639          port derates, late capture, routed aim
bus exit                323          166, 25    1            routed repair's 15 ps aim
AXI beats               2,129        13, 31     640          port derates, routed aim
requests and results    2,281        -122, 24   558          slice pins' checks, port derates
ring, TAP and BIST      13           10, 21     5            routed repair's aim
scan                    921          14, 30     325          routed repair's aim
clocked outputs         10           -13, 32    0            output reserve, routed aim
other                   169          31, 30     91           skew, routed repair's aim
total                   8,286                   2,259
======================  ===========  =========  ===========  ======================================

Release 1.2 changes the top's layout scripts and constraints only:

- The trees are balanced group by group at the midpoint of early and late
  arrival, with SLVT delay buffers, and each within 20 ps. The registers
  that take inputs through buffers get leaf buffers of their own, and a
  register on a port path that lies over 12 ps ahead of its clock's mean is
  delayed before its clock pin, at the tree stage and after routing.
- The trees are not tuned again after the clock tree stage.
- The port budgets count from one named register for each clock, near the
  mean, instead of the pin nearest the mean, which moved between releases
  1.0 and 1.1 with no path changed (specification,
  section 9.2).
- Hold is repaired to 5 ps on placement estimates, then on the routed
  design by the project's own repair, endpoint by endpoint on the
  extraction read back into each corner, to 12 ps. The kit's hold cells
  (``HB1xp67`` to ``HB4xp67``) serve both repairs and no other step.

The review of the plan (design review, section 8) found five faults,
H1 to H5, each fixed before the first layout. The RTL, bench, slice,
outline, pins, pin layers, pin order and power grid are release 1.1's: the
slice's DEF and GDS are release 1.1's byte for byte, the top's LEF view is
the same file, and the check ``release_pins`` compares every pin shape with
release 1.1's.

2.2 For chip integration
------------------------

The LEF is unchanged. The Liberty views change at the ports, since the
clock tree and the hold repair behind each port are new, and the
constraint files state the named reference registers. The port budgets are
unchanged, and each file gives the named register's arrival at each corner
in a comment, as it gave the mean arrival before.

2.3 Figures
-----------

The figures of release 1.2 come from its release run (run 014), release
1.1's from run 011; the flat design's power and flat timing are the own
checks of each run.

============================================  ===================  ===================
Figure                                        Release 1.1          Release 1.2
============================================  ===================  ===================
Hold buffers at the top                       8,286                2,259
Placed cells of the top                       30,740               24,551
Cell area of the top                          4,662.9 um2          4,149.5 um2
Top's own power at full load                  9.11 mW              7.99 mW
Top with the slices at full load              539.2 mW             538.1 mW
Standard cells of the flat design, full load  238.4 mW             237.3 mW
Idle and two of eight                         7.72%, 28.92%        7.88%, 29.11%
Top setup and hold (FF)                       +29.1 ps, +10.3 ps   +40.0 ps, +7.6 ps
Flat timing setup (SS) and hold (FF)          +9.51 ps, +8.69 ps   +33.73 ps, +7.55 ps
Registers on port paths from the mean         29.7 ps              16.0 ps
Static drop of the top, VDD and VSS           1.25%, 1.41%         1.25%, 1.41%
============================================  ===================  ===================

The idle and two-of-eight ratios rose by 0.16 and 0.19 points because full
load fell by 1.1 mW while the clock trees, which idle power is mostly, are
much the same.

2.4 What was run
----------------

- Run 012 classed release 1.1's hold buffers on run 011's rebuild of it,
  and judged the trials of the plan at the clock tree stage and on the
  routed design (scratch builds, not sign-off runs).
- Run 013 built the new top and ran its whole sign-off with ``--record``
  (SIGNOFF PASS), the own checks on its layout, ``make hold_classes`` for
  the classes before and after, and the pictures of the top and its clock
  wiring.
- Run 014, the release run: both levels from RTL to GDS in a clean clone
  of ``35a3d71``, the hand-off views, the whole sign-off of the slice
  (SIGNOFF PASS, 29 checks) and of the top (SIGNOFF PASS, 31 checks) under
  the release bars, and ``make own_checks``. It took 3 h 54 min.
- Not run again: the twelve top bench runs in the project's simulator
  (sign-off's bench ran them), the slice's hold classes (run 012, for the
  record), and DRC outside the windows that sign-off draws.

2.5 Open items
--------------

No sign-off item of run 014 is open. The known limits and weaknesses are
those that the README lists: the input ports still pay the derates on
their whole clock paths (1,857 of the 2,259 hold buffers), the named
reference registers must be named again if a later tree moves the mean
more than 5 ps from them, sign-off's extraction reads hold 4.4 ps below
the layout's, the slice keeps its 9,994 hold buffers, and release 1.1's
open items stand (the bench's length, the three TAP edits and busy after
``trst_n``, the surviving mutants, the benches' exit status, DRC on the
drawn windows, the banks' typical-only Liberty). The review's finding H1
gave sign-off's limit for registers on port paths as 30 ps; sign-off holds
them within 50 ps at the core clock (design review, section 8), and 30 ps
stays the layout's aim.

2.6 Rebuilding
--------------

``make signoff`` in a clean checkout of ``35a3d71`` builds the release 1.1
slice and the release 1.2 top from RTL to GDS, the hand-off views, and
signs both off. Releases 1.0 and 1.1 are rebuilt from their commits,
``2b84a33`` and ``d57b20a``, each with its own ``make signoff`` in a clean
checkout of that commit.

3. Release 1.1
==============

Release 1.1 is commit ``d57b20a`` of ``main``.
From a clean checkout of the release commit with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the release 1.0 slice and
top and the ECO'd top, and the whole sign-off of the slice and of the
ECO'd top passed under the release bars, as did the project's own checks
(run 011). These notes and the run record of run 011 were added in the
commits that follow the release commit, and change nothing that the build
or sign-off reads. The figures below come from run 011 unless a row names
another run.

3.1 What changed and why
------------------------

In release 1.0 a ``trst_n`` pulse between two ``tck`` edges cleared the
TAP's ring packet while its request was up. The ring master, which takes
the packet on ``ring_clk`` a few cycles after it sees the request, could
then take the cleared packet (a read of slice 0) or a mix of old and
cleared bits. Release 1.0 documented it as a usage rule (review finding
C12). Since a tester or a board cannot be held to that rule, release 1.1
changes the TAP:

- The ring packet has no reset, so ``trst_n`` leaves it whole.
- The packet is loaded at the ``tck`` edge that enters Update-DR, one edge
  before the request rises. A ``trst_n`` that races the edge raising the
  request then finds the packet already stable (review finding E1).

``trst_n`` may now be asserted at any time. An access that the ring master
takes runs with the packet that was shifted in, and its response is
discarded. The interface's reset tables, the TAP's RING_ACCESS entry, the
specification's TAP and reset sections and the integration notes say so,
and the interface now also states what the TAP reads after ``trst_n``, how
``trst_n`` combines with ``ring_rst_n`` and how it is released (findings
E4 to E7). The review of the change is section 7 of the review document.
Nothing else changed: the slice, the other top logic, the constraints and
every port and pin are those of release 1.0.

3.2 The ECO
-----------

``rtl/``, ``tb/`` and the layout scripts stay as release 1.0 has them, so
make still builds the release 1.0 databases. The change is a patch in
``eco/`` for the RTL and one for the bench, which make applies to a copy of
the sources (``build/smp_top_eco/src``), and a scripted stage on the routed
release 1.0 top (``flow/top_eco_tap.tcl``). The stage finds its objects by
query: it moves the reset pins of the 54 packet flops onto the tie-high
nets of their set pins, and gives the packet's input muxes a select of
their own from three new cells (two OR4s and an inverter) in filler runs
beside the TAP. It then routes the touched nets again, fills and extracts.
The ECO has its own sign-off configuration, ``signoff/smp_top_eco.toml``,
with the locked limits of the top, a ``[frozen]`` table and its own goals.
Its ``frozen`` check gave:

==================  ======  ===================================================
Figure              Value   Detail
==================  ======  ===================================================
cells_added         3       ``eco_tap_packet_exit``, ``eco_tap_packet_hold``,
                            ``eco_tap_packet_load``
cells_removed       0       10 fillers replaced, 2 added (listed under except)
cells_resized       0
cells_moved         0
nets_rerouted       32      30 touched by the stage, 2 moved by the router
==================  ======  ===================================================

Ports, pins, pin order, outline, placement and clock tree are those of
release 1.0. The run record of run 010 names the rerouted nets and shows
them before and after.

3.3 What was run
----------------

The top bench's ``resets_min`` run now sweeps ``trst_n`` across a TAP ring
access (159 points). It fails on the release 1.0 RTL (47 writes that had to
run did not) and passes on release 1.1 (run 010). The ECO's whole sign-off
with ``--record`` (run 010) and then the release run (run 011) ran every
check of the top against the patched RTL: equivalence with its synthesis,
the RTL comparison, the netlist simulations of all twelve bench runs,
crossings, timing in every mode and corner, drop, DRC, LVS, the
``[frozen]`` comparison with the release 1.0 top and the ECO's goals. The
slice was not changed; the release run built it again to the same layout
and signed it off again under the release bars. The own checks (flat
timing, scan shift and four-state reset on the ECO netlist, targets, power
figures, GDS cases) ran in both runs. The release 1.0 top was built in
the release run as the ECO's start, but not signed off again; its run 009
stands. The project's simulator ran the twelve top runs on the patched RTL
for run 010, outside make, and not again for run 011.

3.4 Figures
-----------

The release 1.1 column comes from run 011, the release run, whose figures
equal those of run 010; the release 1.0 column repeats run 009.

==========================================  ==========================  ====================  ====================
Figure                                      Limit                       Release 1.0           Release 1.1
==========================================  ==========================  ====================  ====================
Sign-off, slice                             SIGNOFF PASS                PASS, 29 checks       PASS, 29 checks
Sign-off, top                               SIGNOFF PASS                PASS, 31 checks       PASS, 32 checks
Cells added, removed, resized, moved        3, 0, 0, 0 at most          none                  3, 0, 0, 0
Nets rerouted by the ECO                    32 at most                  none                  32
Top setup and hold slack                    0 ps; 5 ps hold at FF       +29.1 ps, +10.1 ps    +29.1 ps, +10.3 ps
Flat timing, every endpoint                 0 ps; 5 ps hold at FF       +7.60 ps, +10.32 ps   +9.51 ps, +8.69 ps
Static drop of the top, VDD and VSS         1.9%                        1.25%, 1.41%          1.25%, 1.41%
Power of the top with its slices            for the record              539.2 mW              539.2 mW
Standard-cell power, full load              for the record              231.2 mW              238.4 mW
Idle and two-of-eight power                 15% and 40% of full load    7.96%, 31.37%         7.72%, 28.92%
Lines and branches covered, top             90%                         100%, 100%            100%, 100%
Mutants caught, top                         26 of 30, 14 of 20          28, 19                28, 19
Steady and refill rate, bus latency         1000, 800, exactly 10       1000, 920, 10         1000, 920, 10
SLVT share, channels, clock slew (top)      28%, 12 um, 80 ps           3.6%, 10.854 um,      3.6%, 10.854 um,
                                                                        65.6 ps               65.6 ps
==========================================  ==========================  ====================  ====================

The standard-cell power and the partial loads moved because the bench
patch changes the random data that the simulator draws; with the release
1.0 bench on the ECO'd netlist they are those of release 1.0 (run 010).
The top's release run has one check more than release 1.0's: ``frozen``,
the comparison with the release 1.0 top. The flat timing figures moved by
about 2 ps with no path changed: the clock pin that the ports' budgets are
referenced to, the one nearest the mean arrival, is another flop in each
release (run 011 gives both).

3.5 Open items
--------------

No sign-off item is open. The weaknesses below stay listed.

- The top bench's runs take 67 s in all, over the 40 s that sign-off
  suggests: ``axi_errors`` needs 65,560 cycles for the counter carries, and
  ``resets_min`` 22 s for the ``trst_n`` sweep.
- Three edits of the changed TAP logic survive the bench, because no port
  shows them: the packet's load without its ``!ring_req`` term (a scan
  that sends has read busy 0, so the request is low), without ``dr[56]``
  (a scan that sends nothing loads a packet that nobody takes before the
  next sending scan loads its own) and without the busy capture (the ring
  master already holds the packet of the access it runs). The other three
  edits tried, the packet's reset put back, the load moved to Update-DR and
  the load without ``tms``, fail ``resets_min`` on the assertion
  ``ap_ring_request_stable``.
- The bench cannot see busy read as 1 at the first capture after
  ``trst_n``: the cut-off access has always ended before the TAP can
  capture again.
- The three top mutants and three slice control mutants that release 1.0
  lists survive as before.
- The benches end a failing run with ``$finish``, so the simulator's exit
  status is 0 either way; every script of the project judges the
  ``BENCH PASS`` line.
- DRC ran on the windows that sign-off draws (71 of 351 in the slice, 642
  of 3,210 at the top).
- The banks' typical-only Liberty makes every bank path and power figure
  an estimate.
- Why the mean clock arrival, and with it the ports' reference pin in
  flat timing, moved between the release 1.0 and 1.1 timings was not
  traced (run 011).

3.6 Rebuilding
--------------

At commit ``d57b20a``, ``make signoff`` builds the release 1.0 slice and
top from RTL to GDS as before, then the ECO (``make eco_sources eco_synth
eco_layout eco_gds``), and signs off the slice and the ECO'd top. The release 1.0 top's final
database, ``build/smp_top/9_final.odb``, is the ECO's start, so every build
makes it; ``signoff/smp_top.toml`` still describes it. ``make handoff`` and
``views/`` come from the ECO'd top.

4. Release 1.0
==============

Release 1.0 is commit ``2b84a33`` of ``main``. It
holds the sampler top ``smp_top`` with its eight ``smp_slice`` blocks, from
RTL to GDS on ASAP7 at 1.0 GHz at the slow corner, with the views that chip
integration reads. Both levels are signed off: from a clean
checkout of the release commit, the whole sign-off of each level passed
under the release bars (run 009), and so did the project's own checks.

4.1 Contents
------------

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

4.2 Views
---------

``make handoff`` writes the hand-off of both levels into
``build/handoff/``: the merged GDS, the final database, DEF and netlist,
the LEF abstract, the timing views and SPEF at SS, TT and FF, the
constraints of each mode and a manifest with each file's SHA-256. Each
timing view is written in a session with only its own corner loaded. The
top's LEF, Liberty and SDC are also committed under ``views/``, and the
top's sign-off run holds them equal to the ones just built. In the
release run the manifest gave commit ``2b84a33`` with a clean tree. The
integration notes describe every file.

4.3 Figures
-----------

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

4.4 Known limits
----------------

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
  mixed bits. The interface of release 1.0 says that ``trst_n`` must not
  be asserted during a ring access (review finding C12). Release 1.1
  fixes it.
- The top's Liberty views leave out path exceptions that name a
  ``-through`` or ``-to`` point (the reset bounds and the bounds on the
  crossings between clocks). The committed constraints hold them.

4.5 Open items
--------------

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

4.6 Rebuilding
--------------

From a clean checkout of the release commit, with the tools named in the
README installed, ``make signoff`` builds both levels from RTL to GDS, runs
the whole sign-off of the slice and then of the top, and runs the project's
own checks. ``make signoff SIGNOFF_FLAGS=--release`` applies the release
bars, as the release runs did. ``make handoff`` builds the hand-off views,
and ``make views`` writes the committed views again from that build.
Synthesis and layout run at eight threads, at which they repeat exactly.

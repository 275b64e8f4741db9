.. ===========================================================================
.. 012-hold-causes.rst  Hold buffers of release 1.1, by cause
.. ===========================================================================

=========================================
012 Hold buffers of release 1.1, by cause
=========================================

Release 1.1's top holds 30,740 placed cells for 12,144 synthesized, and
8,286 of them are hold buffers: 3,878 from the clock tree stage's repair
and 4,408 from the repair on the routed design. This record classes them by
the path each one serves, finds what made the hold checks ask for them, and
lists the layout trials that judged each fix before the release 1.2 plan
was written. Every figure below was read on run 011's rebuild of release
1.1 (the release 1.0 top's stages and the ECO'd final database, with their
own constraint files), unless a trial is named.

Method
======

``make hold_classes`` runs ``flow/hold_paths.tcl`` on a level's final
database and extraction, read into SS and FF in one session each: for every
cell named ``hold`` it finds the worst hold path through the cell at either
corner, with its launch and capture clock arrival, its data delay and the
delay of the hold buffers on it. ``flow/hold_classes.py`` classes the paths
and reports the worst path of each class in full. A buffer counts in the
stage whose database first holds it. For release 1.1 the run read the
databases of run 011 and release 1.1's own ``sdc/smp_top_func.sdc``::

  make hold_classes TOP_SDC=build/hold/release_1_1_top_func.sdc \
    HOLD_BUILD=.../smp_top HOLD_DB=.../smp_top_eco/9_final.odb \
    HOLD_SPEF=.../smp_top_eco/9_final.spef HOLD_CTS_DEF=.../smp_top/6_cts.def \
    SLICE_VIEWS=.../smp_top/slice HOLD_DIR=build/hold/release_1_1_top

Classes at the top
==================

Every buffer's worst path was at FF. Times are the class means in ps; the
launch of a port path is its reference register's early arrival, and the
capture at a slice pin is the pin's arrival, the slice's insertion delay
(161.3 ps at FF) being part of its view's hold check.

======================  =======  =====  ======  =====  ======  =======  ====  ===  ====  ===  =====  =====
Class                   Buffers  Tree   Routed  Ends   Launch  Capture  Skew  OCV  Data  Own  Check  Slack
======================  =======  =====  ======  =====  ======  =======  ====  ===  ====  ===  =====  =====
bus entry               2,440    1,621  819     290    287     346      28    32   128   14   18     50.2
bus hops                0        0      0       0      -       -        -     -    -     -    -      -
bus exit                323      0      323     142    161     353      166   25   247   212  18     57.3
AXI beats               2,129    811    1,318   706    287     330      13    31   90    23   18     30.7
requests and results    2,281    1,211  1,070   616    286     188      -122  24   71    14   126    43.3
ring, TAP and BIST      13       0      13      12     198     228      10    21   74    55   18     37.9
scan                    921      168    753     690    280     325      14    30   77    45   20     37.2
clocked outputs         10       0      10      10     309     328      -13   32   76    60   10     51.5
other                   169      67     102     40     269     330      31    30   129   61   17     55.5
======================  =======  =====  ======  =====  ======  =======  ====  ===  ====  ===  =====  =====

Skew is the capture clock's nominal arrival less the launch clock's, OCV
what the 5% early and late derates add to it, Own the data delay without
the hold buffers, and Check the library hold time plus the 10 ps hold
uncertainty. The flow asked on top of that for 10 ps at the tree stage,
15 ps on the routed design, and a 20 ps reserve on the clocked outputs
(``req_ready``, ``res_*``, the AXI outputs and ``fsw_out_*``) at the tree
stage. The hops between neighbouring slices needed none: the slices repair
hold from their own pins. Of the AXI beats, 1,821 buffers are on the
``axi_r*`` ports into the entry registers and the rest inside the beat
pipeline (207 on its data, 519 more on its scan paths under scan).

Worst path of each class, all at FF:

- bus entry: ``fsw_in_data[233]`` to ``u_bus_entry.out_data[233]``, slack
  15.1 ps, 6 hold buffers.
- bus exit: ``g_slice[7]`` ``fsw_out_data[64]`` to ``u_bus_exit.out_data[64]``,
  42.4 ps, 2.
- AXI beats: ``axi_rdata[38]`` to ``u_beat_dist.g_entry[0].value[38]``,
  20.5 ps, 6.
- requests and results: ``res_ready[2]`` to ``g_slice[2]`` ``res_ready``,
  22.1 ps, 3.
- ring, TAP and BIST: ``ring_in_data[9]`` to
  ``u_ring_master.outside_request[9]``, 26.1 ps, 1.
- scan: ``u_beat_dist.g_stage[7].u_stage.read_index`` to ``mine[1]`` (SI),
  19.0 ps, 1.
- clocked outputs: ``u_bus_exit.out_data[168]`` to ``fsw_out_data[168]``,
  51.0 ps, 1.
- other: ``axi_arready`` to ``u_tile_arbiter.arvalid_q``, 22.8 ps, 2.

The worst bus entry path, in short (the reference register is the one that
the helper picked in this session)::

  285.5 ^ u_beat_dist.g_entry[0].value[161]/CLK   reference
  285.5 v input external delay                   0 ps minimum
  287.1 v fsw_in_data[233] (in)
  378.6 v u_bus_entry.out_data[233]/D      after input413 and hold13174 to hold13179
  345.5 ^ u_bus_entry.out_data[233]/CLK    capture, trunk to leaf 0 and 8 levels
   10.0   clock uncertainty
    7.9   library hold time
   15.1   slack (MET)

Classes in the slice
====================

For the record only; the slice is not changed. Its 9,994 hold buffers are
mostly on scan paths, which the layout repairs at the 1 GHz core clock.

======================  =======  =====  ======  =====  ======  =======  ====  ===  ====  ===  =====  =====
Class                   Buffers  Tree   Routed  Ends   Launch  Capture  Skew  OCV  Data  Own  Check  Slack
======================  =======  =====  ======  =====  ======  =======  ====  ===  ====  ===  =====  =====
bank inputs             43       36     7       42     158     191      15    17   121   94   57     40.2
request and tile ports  573      351    222     327    167     180      -5    17   60    24   18     29.2
bus and ring ports      341      161    180     215    145     159      -2    15   61    29   17     30.2
scan                    8,232    6,083  2,149   7,541  157     182      9     17   60    41   20     26.6
other                   805      267    538     729    156     184      11    17   66    49   17     29.1
======================  =======  =====  ======  =====  ======  =======  ====  ===  ====  ===  =====  =====

Causes
======

Six causes account for the top's buffers.

1. The port budgets. 6,647 buffers sit on paths that start at an input
   port (most of the classes bus entry, AXI beats, and requests and
   results, 6,850 buffers in all), whose minimum delay is 0 ps from the
   reference register's clock. That reference gets
   no credit for a clock path shared with the capture register, so the 5%
   derates count on both whole clock paths: 31 to 32 ps at FF on about
   300 ps of insertion, and about 48 ps at SS on 485 ps. With the 18 ps of
   check and the 14 to 23 ps that a port's own buffer and wire give, each
   input bit needed 35 ps or more before any skew.
2. Skew at the ports. The entry registers were clocked after the
   reference: the bus entry column 28 ps, the AXI entry 13 ps and the
   slices' registers (pin plus insertion) about 40 ps at FF. The tree
   balanced each leaf's group mean to the latest group at SS with RVT delay
   buffers, which gain less between SS and FF than the SLVT trees around
   them, and the bus entry column's own tree has eight levels below its
   leaf.
3. The repair on the routed design padded endpoints that met hold. The
   layout tool's routed repair works on its own in-session parasitics,
   under which the fast corner read up to 30 ps short of the extraction read
   back into each corner. Sampled endpoints went from +4.7, +8.6, -1.8 and
   +0.8 ps to +55.3, +54.1, +52.8 and +45.7 ps against its 15 ps aim, and
   4,408 buffers went in where the table's slack column shows that most
   were not needed. The timer's own hold repair, run on the extraction read
   back into each corner, still put 2,625 buffers on 595 endpoints under an
   8 ps aim (trial e1 below), so the routed stage needs a repair of its own.
4. The clock trees were tuned again at global route, after the tree stage's
   hold repair had been made on them: 492 clock cells and connections
   changed, and the routed design then had 670 endpoints under its margin
   where trial g, without the tuning, had 34.
5. Margins over what the limits and flat timing need: 10 ps at the tree
   stage and 15 ps on the routed design (against hold at FF of +5 ps at
   sign-off, which read 5 ps below the flow in release 1.1), and a 20 ps
   reserve on the clocked outputs that stood in for flat timing's
   reference, a pin near the mean of the slices' registers as well.
6. The repair's cell. Each buffer is a BUFx2 of about 12 ps at FF and 19 ps
   at SS, so a 60 ps shortfall takes five or six cells in a row.

Reference pin of flat timing between releases 1.0 and 1.1
=========================================================

Run 011 had left open why flat timing's port reference, the register pin
nearest the mean clock arrival of the flat design, changed between
releases 1.0 and 1.1 with no path changed. Both tops were extracted from
their DEFs as sign-off extracts (the release 1.1 file came out equal to
sign-off's own but for its date), and the flat design of each was timed
with release 1.1's constraints, one corner a session, as the flat timing
script sets it up. Over 113,011 registers:

======  =======  ==============  ==============  ========================
Corner  Release  Mean (ps)       Within 10 fs    Pin picked
======  =======  ==============  ==============  ========================
FF      1.0      338.651462      196             slice 3, a queue register
FF      1.1      338.656546      189             slice 2, a queue register
SS      1.0      514.873242      175             slice 7, a read register
SS      1.1      514.880357      154             slice 2, a filter register
======  =======  ==============  ==============  ========================

No clock net was rerouted by the release 1.1 change, but one rerouted net,
``net3820``, runs beside the two trunk nets that feed slices 0 and 1 and
the spine group under slice 1, and coupled 0.02 fF to each. That made
27,831 registers later by 0.016 to 0.041 ps and the mean later by 0.005 ps
(FF) and 0.007 ps (SS). About 100 registers lay nearer the new mean than
the old pick, so the pick changed, and with it the clock path that each
port's register shares with the reference, which moved the worst port
figures by about 2 ps (run 011's record gives them). Neither picked pin's
own arrival changed. Release 1.2 names its
reference registers in the constraints instead.

Trials
======

Each trial rebuilt the top from the clock tree stage in a scratch build
folder, on the release 1.1 function (``rtl/`` and ``tb/`` as now folded)
and release 1.1's routed slice, and was judged at the clock tree stage and
then on the routed design. None is a sign-off run. The counts are the
repairs' own (tree stage, then global route and the routed design); the
final DEFs of d2 and d3 were not kept.

=====  ==========================================================  =====  =====  =====  =====
Trial  Change on top of the trial before                           Tree   Later  Total  Setup
=====  ==========================================================  =====  =====  =====  =====
base   release 1.1's scripts on the folded RTL                     4,517  3,700  8,217  -
e1     routed stage: tool repair for setup only, then the tool's   4,517  2,662  7,179  +27.4
       hold repair on the extraction read back, aim 8 ps
a      trunk repeaters every 134 um; SLVT delay buffers            4,410  -      -      -
c      routed stage: own repair, endpoint by endpoint              4,410  588    4,998  +42.7
d2     entry groups 20 ps ahead: every input-fed register          3,157  17+    -      +5.8
d3     entry groups: registers behind buffers only                 4,096  607+   -      +24.3
d4     port budgets from a named register                          3,570  741    4,311  +10.3
f      trunk step back to 66 um, tree aim 5 ps, no reserve         3,483  674    4,157  +33.4
g      no clock tree tuning at global route                        3,449  36     3,485  +34.7
=====  ==========================================================  =====  =====  =====  =====

Setup is the routed stage's own worst slack at SS in ps. Trial d2 was
dropped: the tile arbiter's registers behind the ``axi_rid`` decode joined
the entry group, and setup from ``axi_rid`` fell to +5.8 ps. Trial a's
longer trunk steps were wire-bound (43 to 50 ps a step at SS) and saved
only 29 ps of insertion, so f went back to 66 um. Between d2 and d3 the
tree stage's count moved by 940 with a change of 25 registers in the entry
group (813 against 838): that stage's result varies by several hundred
buffers with the tree. In d2 and d3 the global route stage's few buffers
were not counted.

The release 1.2 plan takes the changes of trial g: SLVT delay buffers,
entry groups clocked 20 ps ahead, named reference registers, no tuning at
global route, a 5 ps aim at the tree stage with no output reserve, and the
project's own routed repair aiming at 8 ps. The repair's cell (cause 6) is
left as it is. Run 013 is the first layout of the plan.

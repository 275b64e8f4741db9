.. ===========================================================================
.. integration.rst  Integration notes for placing smp_top in the chip
.. ===========================================================================

===============================
snowdrift-smp integration notes
===============================

``smp_top`` is a hard block of about 1065 by 300 um on ASAP7. It holds
eight ``smp_slice`` blocks in one row over a spine along its south edge, and
it is placed in the chip as one macro with its own clock trees, power grid
and bump mesh. Warp requests and results enter and leave on the north edge,
the AXI4 read port, the clocks, the resets, JTAG and the scan ports on the
south edge, and the frame-store bus and the register ring pass through from
the west edge to the east edge. Ports, fields and registers are defined in
the interface document, and the behaviour behind them in the specification.
The files that integration receives are listed in section 11.

1. Outline
==========

The block is a rectangle with its origin at the lower left corner, and its
sides are named below as it stands in R0. The outline, pins and bumps of
sections 1 to 3 are those of the layout of release 1.0 (run 009), which the
ECO of release 1.1 kept (run 010) and release 1.2 keeps: its top is laid
out anew on the same outline, pins and power grid, and its LEF view is
byte for byte release 1.1's (run 013). The main items of the outline are
listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Die                    1064.826 x 299.160 um, origin (0, 0)
LEF class              ``BLOCK``, with every layer blocked over the outline
Slices                 8, R0, at x = 14.256 + 130.896 k um, y = 34.560 um
Slice size             120.0 x 260.3 um
Spine                  south of the slices, with the AXI port at its middle
End columns            bus entry stage at the west end, exit stage at the east
Supply pins            M9 straps, 2 um wide, running north to south
=====================  ======================================================

2. Pins
=======

2.1 Pin map
-----------

Every signal pin is a single shape on the die edge, 0.024 x 0.084 um on M5
on the north and south edges and 0.070 x 0.032 um on M6 on the west and east
edges. The pins of each edge are listed below, with their span along the
edge.

=====  ==================================================  =====  ======================  ========
Edge   Ports                                               Layer  Span (um)               Pitch
=====  ==================================================  =====  ======================  ========
North  ``req_valid``, ``req_ready``, ``req_data`` and      M5     x 47.388 to 1017.036    0.384 um
       ``res_valid``, ``res_ready``, ``res_data``, in
       eight groups over the slices (table below)
South  ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,     M5     x 18.252 to 23.628      0.384 um
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``
South  ``clk``, ``rst_n``, ``fsw_rst_n``, ``ring_clk``,    M5     x 469.644 to 594.828    0.384 um
       ``ring_rst_n``, then the AXI4 read port
       (``axi_ar*``, ``axi_r*``, ``axi_rdata`` last)
South  ``scan_out[7:0]``                                   M5     x 1043.484 to 1046.172  0.384 um
West   ``ring_in_valid``, ``ring_in_data[55:0]``           M6     y 40.720 to 55.056      0.256 um
West   ``fsw_in_valid``, ``fsw_in_data[287:0]``            M6     y 252.688 to 289.552    0.128 um
East   ``ring_out_valid``, ``ring_out_data[55:0]``         M6     y 40.720 to 55.056      0.256 um
East   ``fsw_out_valid``, ``fsw_out_data[287:0]``          M6     y 252.688 to 289.552    0.128 um
=====  ==================================================  =====  ======================  ========

The ring and bus pins of the east edge stand at exactly the heights of those
of the west edge, bit for bit, so that the chip's bus and ring wires meet
the block at one height on both sides. On the north edge each request and result
bit stands right over the slice pin that it serves. Channel ``k`` occupies
the spans below, which repeat at the slice pitch of 130.896 um.

=========  ====================================  ================================
Channel    Request group (98 pins)               Result group (42 pins)
=========  ====================================  ================================
``k``      x 47.388 + 130.896 k to 84.636 +      x 85.020 + 130.896 k to 100.764
           130.896 k                             + 130.896 k
=========  ====================================  ================================

Within a group the order is ``req_valid``, ``req_ready`` and
``req_data[96k]`` upwards, then ``res_valid``, ``res_ready`` and
``res_data[40k]`` upwards. The database and DEF hold every pin's exact
position.

2.2 Layers and blockages
------------------------

The block routes its signals on M1 to M7 and carries only supplies on M8
and M9. Its LEF abstract blocks M1 to M9 and the threshold implant layers
over the whole outline, so the chip routes nothing across the block and
reaches it only at its pins. Chip wires to the north and south pins must
arrive on M5, and those to the west and east pins on M6. The supply mesh
runs M8 east to west and M9 north to south.

3. Power
========

3.1 Supply pins and bumps
-------------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins
on M9, with 128 straps of each net, 2 um wide, in pairs of ``VDD`` and
``VSS`` 2 um apart and six pairs to every 50 um. The straps run from
y = 2.151 to 297.009 um. The grid below them is an M8 mesh of the same
pitch, M7 straps at 10.8 um, and M1 and M2 rails in the spine, the end
columns and the port strip. Each slice takes its supply on its M6 pins from
the M7 straps.

The block is designed for bumps on a 50 um pitch, centred on the die, with
16 um pads. The bump array and its use are listed below.

=====================  ======================================================
Item                   Value
=====================  ======================================================
Array                  21 columns by 6 rows, 126 bumps
Centres                x = 32.413 + 50 i um, y = 24.580 + 50 j um
                       (i = 0 to 20, j = 0 to 5)
Nets                   ``VDD`` where i + j is even, ``VSS`` where it is odd,
                       63 of each
Pad contact            each pad covers two M9 straps of its own net
=====================  ======================================================

The sign-off drop analysis feeds each bump at four points on each of its
two straps within the pad. These points are listed in the sign-off
configuration's bump file and follow the power grid stage.

3.2 Supply figures
------------------

Every figure below is taken at the typical corner (0.70 V) from the
release sign-off runs (run 009), with each slice at the power of its own
run. The release 1.1 top's whole run (run 010) and its release run (run
011) gave the same power and
drop. Release 1.2's top (run 013) draws 538.1 mW with the slices and
7.99 mW in its own cells, with 1.25% of drop on VDD and 1.41% on VSS.
The drop inside the block is shared between the levels as in the
specification, section 11.2, and ``doc/power.rst`` gives the rest.

==================================================  ====================
Figure                                              Run 009
==================================================  ====================
Power of the block, slices included, at full load   539.2 mW
Power of one slice at full load, banks included     66.3 mW
Power of the top's own cells                        9.1 mW
Standard-cell power of the flat design at full      231.2 mW
load
Static drop of the top's grid and bumps             1.25% ``VDD``,
                                                    1.41% ``VSS``
Static drop inside one slice                        0.21% ``VDD``,
                                                    0.26% ``VSS``
==================================================  ====================

The bank macros have the kit's typical-only Liberty, so their power, and
every figure that contains it, is an estimate.

4. Clocks
=========

The block has three clocks, each on its own south-edge pin and asynchronous
to the other two. They are listed below.

==============  ===========  ==============  =====================================
Clock           Period       In scan shift   Domain
==============  ===========  ==============  =====================================
``clk``         1.0 ns       10 ns           slices, spine, bus stages, BIST
``ring_clk``    10 ns        10 ns           ring master and ring stops
``tck``         40 ns        40 ns           TAP
==============  ===========  ==============  =====================================

Each clock is buffered inside the block, so the chip drives each clock pin
as a single load. The clock trees of the slices and the spine are balanced
inside the block, and the Liberty views give each clock pin's insertion
delay at each corner. Every crossing between the clocks passes a two-flop
synchronizer under a four-phase handshake, so the chip needs no phase
relation between them. The block is timed with 30 ps of setup and 10 ps of
hold uncertainty on every clock and an 80 ps limit on the transition at
every pin of its clock trees.

5. Resets
=========

The four resets are active low and asynchronous to every clock. Each is
taken by its own two-flop synchronizers in every domain and slice, except
``trst_n``, which clears the TAP directly. Their domains, minimum lengths
and the effect of each reset alone are given in the interface document,
sections "Clocks, resets and modes" and "Resets alone". The edge at which
each domain accepts its first transfer after a reset is given in those
sections and in section "Frame-store bus" for ``fsw_rst_n``.

At power-up the chip holds ``rst_n``, ``fsw_rst_n`` and ``ring_rst_n`` low
while ``clk`` and ``ring_clk`` run, for at least the minimum length of each,
and ``trst_n`` low for at least its own, with ``test_mode`` and ``scan_en``
low. ``tck`` need not run while ``trst_n`` is low. The resets may then be
released in any order, since each domain starts on its own. ``trst_n`` is
released with ``tms`` at 1, or at least half a ``tck`` period before the
first rising ``tck`` edge at which ``tms`` counts. From release 1.1 on,
``trst_n`` may be asserted at any time, in a TAP ring access too: an access
that the ring master takes always carries the packet that was shifted in. ``rst_n`` is
also ``ARESETn`` of the AXI4 read port, so the fabric's read side must be
reset with it. A reset of one domain alone may be applied at any time, in
mid-traffic.

The constraints bound each reset from its pin to every synchronizer inside
the block, so the chip's own wire to the pin is outside that bound.

6. Modes and port budgets
=========================

6.1 Modes
---------

The block is timed in three modes, which differ in the core clock and in
the values held on the test inputs. The chip must hold these values in each
mode.

======  ==========  ===========  =============  ==============================
Mode    ``clk``     ``scan_en``  ``test_mode``  Use
======  ==========  ===========  =============  ==============================
func    1.0 ns      0            0              normal operation
shift   10 ns       1            1              scan load and unload
bist    1.0 ns      0            0              at-speed memory BIST
======  ==========  ===========  =============  ==============================

6.2 Port budgets
----------------

A port budget is the time of the period spent outside the block. It counts
from the mean clock arrival at the block's registers, and every minimum
budget is 0 ps. From release 1.2 on the block's own constraints state that
arrival as the clock pin of one named register for each clock, which lies
within 1.5 ps of the mean at SS and FF (``u_bist_ctrl.g_stage[4].u_stage.fail_data_out[6]``
for ``clk``, ``u_ring_master.pass_data_q[46]`` for ``ring_clk``,
``u_tap.response_q[48]`` for ``tck``). The hand-off constraint files give
its arrival at each corner in a comment over the port delays. Every port is timed with a
``BUFx2_ASAP7_75t_L`` driver and a 4 fF load. The budgets of each interface
are listed below.

=================  ===================================  ============  ===============  ===============
Interface          Ports                                Clock         func and bist    shift
=================  ===================================  ============  ===============  ===============
Warp requests      ``req_valid``, ``req_data`` in,      ``clk``       400 ps in,       4.0 ns in,
                   ``req_ready`` out                                  400 ps out       4.0 ns out
Results            ``res_ready`` in, ``res_valid``,     ``clk``       450 ps in,       4.0 ns in,
                   ``res_data`` out                                   450 ps out       4.0 ns out
AXI4 read port     ``axi_*``                            ``clk``       550 ps in,       4.0 ns in,
                                                                      550 ps out       4.0 ns out
Frame-store bus    ``fsw_in_*`` in, ``fsw_out_*`` out   ``clk``       450 ps in,       4.0 ns in,
                                                                      450 ps out       4.0 ns out
Scan               ``scan_en``, ``scan_in`` in,         ``clk``       400 ps in,       4.0 ns in,
                   ``scan_out`` out                                   100 ps out       4.0 ns out
Register ring      ``ring_in_*`` in, ``ring_out_*``     ``ring_clk``  4.0 ns in,       4.0 ns in,
                   out                                                4.0 ns out       4.0 ns out
JTAG               ``tms``, ``tdi`` in, ``tdo`` out     ``tck``       10 ns in,        10 ns in,
                                                                      10 ns out        10 ns out
=================  ===================================  ============  ===============  ===============

In shift, ``scan_en`` is held at 1 and has no budget of its own. ``tdo``
changes on the falling edge of ``tck``. The resets have no budget. They
are bounded inside the block as section 5 states.

7. Frame-store bus
==================

The video input block's 288-bit write bus enters at ``fsw_in`` on the west
edge and leaves at ``fsw_out`` on the east edge, exactly ten ``clk`` cycles
later. It passes an entry stage, one stage in each slice and an exit stage.
The bus has no ready, so the block takes every write that is presented to
it and the block east of it must take every write that leaves. A stage
captures data only on a valid cycle and holds it otherwise.

Only ``fsw_rst_n`` clears the bus stages, and a core reset leaves the bus
running. The first write that the bus accepts after ``fsw_rst_n`` rises is
the one given in the interface document, section "Frame-store bus", and the
block to the west must keep ``fsw_in_valid`` low until then.

8. Register ring
================

The block is one stop on the chip's register ring. The ring enters at
``ring_in`` on the west edge and leaves at ``ring_out`` on the east edge,
one 56-bit packet per ``ring_clk`` cycle, with no back-pressure. The block
takes a request packet whose ``block`` field is 6 (the RTL parameter
``RING_BLOCK``) and passes every other packet on after one register.

Only one outside request is served at a time. A second request to the block
that arrives before the first has been answered gets an immediate response
with ``err`` = 1, in its own slot. A response leaves in the first cycle in
which no packet arrives at ``ring_in``, so the ring master of the chip must
leave an empty cycle for it. ``ring_in`` must carry no packet while
``ring_rst_n`` is asserted and until the fourth rising ``ring_clk`` edge
after it rises. Inside the block the ``stop`` field selects a
slice (0 to 7) or the spine (8). The packet format and the registers are in
the interface document, sections "Register ring" and "Registers".

9. Scan
=======

9.1 Chains
----------

The block has eight scan chains on the ``clk`` and ``ring_clk`` registers,
with ``scan_in[k]`` at the west end of the south edge and ``scan_out[k]`` at
its east end. Chain ``k`` runs through segment ``k`` of the spine and then
through chain ``k`` of slices 0 to 7 in order. Each spine segment and each
slice chain ends in a lockup latch (``DLLx1_ASAP7_75t_R``), open while its
clock is low, so that the next segment takes the bit half a cycle later.
The 308 ``ring_clk`` registers of the spine stand in the middle of chain
2's segment, between two lockup latches of their own. The TAP's registers
reset asynchronously and are on no chain.

The lengths of the chains in the layout of run 009 are listed below. Every
slice chain holds 1,683 flops. Slice chain 0 passes the slice's ``ring_clk``
registers and has three lockup latches, and the other slice chains have
one.

=======  ============  ===============  ================
Chain    Spine flops   Lockup latches   Flops in all
=======  ============  ===============  ================
0        772           25               14,236
1        770           9                14,234
2        1,078         11               14,542
3        770           9                14,234
4        769           9                14,233
5        770           9                14,234
6        770           9                14,234
7        772           9                14,236
=======  ============  ===============  ================

The order of every chain, flop by flop, is written by the scan stage of the
slice's layout and, at the top, by the clock tree stage, which orders each
spine segment's flops by clock leaf (``6_cts_scan_chains.tsv``).

9.2 Shift protocol
------------------

The tester drives the chains as below.

1. Hold ``test_mode`` high. This bypasses every reset synchronizer and
   holds every clock gate open, so that every register on the chains takes
   each clock pulse.
2. Hold ``rst_n``, ``fsw_rst_n`` and ``ring_rst_n`` inactive (high) for the
   whole load and unload.
3. Hold ``scan_en`` high and drive ``clk`` and ``ring_clk`` from the same
   100 MHz shift clock, one pulse a bit. The lockup latches between the two
   clocks then add no cycle.
4. Let no rising clock edge come within one shift period (10 ns) after
   ``scan_en`` changes, because the layout times the paths from
   ``scan_en`` over that period.

The shift is timed at 100 MHz in the shift mode. Capture has no timed mode
of its own. In capture, pulse ``clk`` and ``ring_clk`` in separate capture
cycles, or mask the flops that take data from the other clock, because the
paths between the two clocks are timed for hold in no mode. The scan shift
simulation of the final netlists flushes every
chain end to end.

10. BIST and TAP
================

10.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary cells. ``trst_n`` or five ``tck`` cycles with ``tms`` high reach
Test-Logic-Reset, which selects ``IDCODE``. The instructions are listed
below. Their data registers are defined in the interface document, section
"TAP".

============  ======  ==================================================
Instruction   Code    Use
============  ======  ==================================================
IDCODE        0001    reads 32'h0534_D001
RING_ACCESS   0010    sends a request packet into the block's ring and
                      reads back the last response
BIST_ACCESS   0011    starts a BIST run and reads its status
BYPASS        1111    one-bit bypass, also selected by every other code
============  ======  ==================================================

10.2 Running the memory BIST
----------------------------

A BIST run tests the 128 bank macros of the eight slices at speed. It takes
the banks from the sample path, so requests are refused while it runs and
every tile slot is empty afterwards. A run is started and read as below.

1. Load ``BIST_ACCESS`` into the instruction register.
2. Scan the data register with bit 0 = 1. The run starts at Update-DR,
   unless one is already running, in which case the update is ignored.
3. Scan the data register again with bit 0 = 0, as often as needed.
   Capture-DR loads bit 0 ``running``, bit 1 ``done`` and bit 2 ``failed``.
4. Once ``done`` reads 1, ``failed`` is valid. A 0 means that every bank
   passed.
5. Where ``failed`` is 1, read the spine registers ``BIST_FAIL`` (stop 8,
   addresses 0x010 to 0x013) over the ring, from the outside ring or with
   ``RING_ACCESS``, for one fail flag per bank.

The march waits, with no time limit, until every slice has finished its
work in flight and returned its results. A core reset during a run ends it,
and a TAP reset does not. The spine ``STATUS`` register shows the same three
bits.

11. Hand-off views
==================

11.1 Files
----------

``make handoff`` builds both levels to their final databases and GDS, if
they are not built yet, and writes the views of both into
``build/handoff/``. The files of each level are listed below, with
``smp_top`` standing for either level.

=============================  ======================================================
File                           Content
=============================  ======================================================
``smp_top.gds``                merged GDS, with every kit cell from the kit's GDS,
                               each slice from the slice's own GDS and each bank as
                               its LEF outline (the kit ships no bank layout)
``smp_top.def``                final layout, placed and routed, with fill
``smp_top.odb``                final database of the layout tool
``smp_top.v``                  final netlist, without tap and fill cells
``smp_top.lef``                abstract with pins, supply straps and blocked layers
``smp_top_slow.lib``           timing model at SS (0.63 V, 100 C)
``smp_top_typical.lib``        timing model at TT (0.70 V, 25 C)
``smp_top_fast.lib``           timing model at FF (0.77 V, 0 C)
``smp_top_CORNER.spef``        extracted parasitics, one file for each corner above
``smp_top_func.sdc``           constraints of the functional mode
``smp_top_shift.sdc``          constraints of the scan shift mode
``smp_top_bist.sdc``           constraints of the BIST mode
``manifest.txt``               commit, state of the checkout, run, and each file's
                               size and SHA-256
=============================  ======================================================

11.2 How they are made
----------------------

Each timing model is written in a session of its own with one corner
loaded, so that it keeps that corner's clock to output delays. The session
reads the final database, the functional constraints with sign-off's
functional values and without the outside drivers (a driver would be counted
into every arc of the model), propagates the built clock trees and extracts
the routed wires. The extracted parasitics are read back into the timer
before the model is written. In the top's sessions each slice is timed by the
slice views that the top was built with, at the same corner. The timing
model leaves out the path exceptions that name a ``-through`` or ``-to``
point, which are the reset bounds of section 5 and the bounds on the
crossings between clocks. The slow session also writes the LEF abstract.

The SPEF of each corner is written from that session's extraction. ASAP7
has one set of extraction rules, so the three files describe the same wires,
and the corners differ only in their cell delays.

Each mode's constraint file is the level's own file from ``sdc/`` as
sign-off applies it. The branch that sign-off's mode setting selects is
written in place of the choice between it and the layout's branch. Sign-off
counts the port delays from the clock pin of a named register near the mean
clock arrival at the registers, so the hand-off files name the clock alone
and give that pin's arrival at each corner in a comment. Each file is read back on the
layout, and a name that matches nothing stops the build.

``make handoff HANDOFF_RUN=NNN`` records the run in the manifest. The
manifest also gives the commit and whether the checkout had changes. Each
view is built by a rule of its own, so only the views whose inputs changed
are written again.

11.3 Committed views
--------------------

The views that integration reads first, the top's LEF, its three timing
models and its three mode constraint files, are also committed under
``views/``. Release 1.1's were written from the top after its ECO;
release 1.2's from the top laid out anew (``build/smp_top``), whose LEF is
the same file and whose Liberty arcs at the ports follow its new clock tree
and hold repair. ``make views`` builds the hand-off and copies them there. The
top's sign-off run holds each committed file equal to the one that
``make handoff`` has just built (Liberty figures within 1% or 0.5 ps), so
the committed views always belong to the layout that the run judged.
``make signoff`` builds the hand-off before the top's run for that reason.
Each committed file starts with a line that names its generator. The other
files of section 11.1 are build products and are not committed.

12. Open items
==============

The figures in this document come from the release runs named with them.
The current status of both levels, with every item that is still open, is
given in the README.

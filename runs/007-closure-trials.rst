.. ===========================================================================
.. 007-closure-trials.rst  Closure: causes found and the runs that fixed them
.. ===========================================================================

=========================================
007 Closure: causes and their fixes
=========================================

This record covers the runs between the first whole sign-off (run 006) and
the closing one (run 008): the cause found for each open item, the fix, and
the partial sign-off runs (``--only``, each in its own folder) that showed
it. Layouts are built at eight threads from the commits named.

007a Bank power counted twice
=============================

The slice run of 006 counted each bank at the kit Liberty's own power plus
the requirement's figure times duty. The kit view charges 1.345 pJ on each
clock edge whatever the enable and 128.9 uW of leakage, 2.819 mW a bank at
1 GHz, more than either requirement figure (1.456 mW for the 256x32 kind,
2.439 mW for the 256x64 kind at their busiest duty). Each bank now counts
at the larger of the two, so the slice's configuration gives no
``macro_mw``; sign-off refuses a zero there. A whole slice run on the slice of commit
``3867ef2`` read 66.2 mW (93.5 mW in run 006) and failed only its
static drop::

  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 0.54729 % (at most 0.5), 3.83 mV at hold9205 (20.223, 225.45)
  SIGNOFF FAIL smp_slice (not signed off): 27 passed; failed: ir

The worst cells stood in the banks' pin channels under the north row, up to
4 um of M1/M2 rail from an M5 strap, where hold buffers for the bank inputs
gather. M5 pairs now stand every 2.7 um (commit ``8bbfe92``); a partial
run on that slice (``--only power,ir``) read 0.22% on VDD and 0.24% on VSS
at 66.4 mW.

007b Where sign-off draws a slice's current at the top
======================================================

The top run of 006 wrote ``ir/VDD.current.csv``. Each slice's current is
drawn at one node on each of its M6 supply pins, at the pin's middle (for
``g_slice[1]``, x = 205.173 um on every pin from y = 37.6 to 248.2 um). From
there each pin carried about 1.3 mA west and 1.4 mA east along M6 to the
nearest M7 straps, 3.07 and 2.33 um away; at 0.38 ohm a square on a
0.288 um strap that is about 4 mV of the 15.9 mV worst drop. The current is
spread over the pins, not drawn at one node, so this is no fault of the
tool. One M7 pair now stands astride each slice's middle (commit
``342182d``), which meets every pin within 0.42 um of that node.

A partial top run for the drop (``--only power,ir``) started while the
closing slice run had emptied ``build/signoff/smp_slice``, so it counted
the slices at 0 W and read only the top's own cells: 1.03% on VDD and 1.08%
on VSS at 8.6 mW, worst in the west end column's top rows. That run judges
nothing about the slices and is not used for any figure below.

007c Reset synchronizer's bypass
================================

Synthesis had folded each synchronizer's test bypass into the reset gating
of every register it resets, with a redundant consensus term holding the raw
``rst_n``. The bypass is now an inverter and an AND-OR cell instantiated in
the wrapper and kept through synthesis, and the crossing entry of scheme
"other" is gone at both levels. With it, sign-off's crossing check found
``rst_n`` into ``u_port_reset.meta_n`` (the read port's own synchronizer),
which the removed entry had also covered; its reset entry lists it now::

  PASS  crossings    11 of 11 items passed      (slice)
  PASS  crossings    13 of 13 items passed      (top)

007d The slices' timing views had no wires
==========================================

The layout tool's extraction reaches the timer only once the parasitics are
written and read back as SPEF. The views that the top placed and timed the
slices by had therefore been written on unloaded wires: the slice's clock
insertion at SS read 89.7 to 165.2 ps instead of 157.1 to 230.7 ps, and
some clock-to-output arcs 330 ps short (``fsw_out_data[84]`` 245 ps
against 531 ps). The views, and the routed stages' own timing reports, now
read the SPEF back. This also accounts for much of the -125.7 ps that flat
timing read in run 006 on paths between the top's ports and the slices'
registers.

007e The top's clock
====================

The stock tree from the ``clk`` port had put the slices' pins 34 ps apart
and the spine's registers about 60 ps behind the slices' registers at SS
(run 006). The top's clock now runs on matched trunks to the slices and the
spine groups below them (specification, clocking), with the tree builder
left to the spine's local trees. Three tops were built from the same slice
and the same wired views, and timed on extracted wires with
``tests/clock_report/clock_report.tcl``:

=========================================  ================  ================  ================
Figure                                     Stock tree, ECO   Trunks, ECO hold  Trunks, ECO hold
                                           hold margin 5 ps  margin 5 ps       margin 10 ps
=========================================  ================  ================  ================
Slices' ``clk`` pins, spread at SS         379 to 417 ps     275 to 283 ps     275 to 283 ps
Spine group means at SS                    646 to 671 ps     --                496 to 526 ps
Slice registers (pin and view) at SS       576 to 665 ps     --                472 to 531 ps
All clk registers, spread at SS and FF     179.1, 115.3 ps   --                135.1, 110.8 ps
Hold buffers after repair on the routes    8,945             6,147             6,749
Setup and hold after repair (flow, SS/FF)  +9.8, +11.4 ps    +47.2, +9.3 ps    +47.9, +10.6 ps
=========================================  ================  ================  ================

On equal terms the trunks spare 2,800 hold buffers (31%) and 37 ps of setup.
Against run 006 (4,058 hold buffers) the count is higher because the views
now carry the slices' real insertion and clock-to-output, and because hold
is repaired to 10 ps rather than 5 ps. The rest of the spread is within the
spine's local trees (gated and ungated branches) and at the bus end
columns.

After the tree, each of the top's scan segments is ordered by clock leaf,
ends kept; that cut the scan-input endpoints that needed hold buffers from
1,761 to 317. The top's ``scan_en`` has its own buffer tree from the port.
Its nets run along the spine, and a first build that kept them from repair
failed sign-off's electrical check (``scan_enable_1_31/A`` 1.293 ns, then
``u_tile_arbiter.requested[1]/SE`` 0.517 ns, against 0.32 ns); repair may
now buffer its nets, its own buffers kept, and the check passed::

  PASS  electrical   19 of 19 items passed

007f Outline
============

The slice's die had grown by 14 rows (120.042 x 264.060 um) because its
height followed each synthesis's cell count, which broke the outline frozen
at RTL freeze (31,250 um2) and, through the row of slices, the top's
(318,560 um2). The floorplan now keeps the frozen height and reports the
one the cells would give (259.740 um of core).

Not run or not met here
=======================

- The top's drop with the slices' power was not read in this record (007b);
  run 008 reads it.
- A probe of the TAP with the top bench found that ``trst_n`` between two ``tck``
  edges clears the ring packet while ``ring_req`` is still raised, so the
  ring master may take a packet of mixed old and cleared bits if the TAP is
  reset in mid-access. The RTL is frozen; this stays listed as a weakness.

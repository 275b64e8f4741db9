.. ===========================================================================
.. 005-top-routed.rst  Top through clock tree, routing and ECO to GDS
.. ===========================================================================

=================================
005 Top routed to GDS, first pass
=================================

The top was rebuilt on views of the routed slice of run 004 (LEF, and
Liberty at SS, TT and FF, each written in a session of its own from the
slice's constraints without the outside drivers, with propagated clocks and
extracted wires) and taken through the same stages as the slice
(``make top_final SLICE_DB=build/smp_slice/9_final.odb``), at THREADS=8.

Rounds
======

005a. Detailed route left 3,884 shorts, all between the top's M1 and M2
rails and the slices' blocked layers, along every slice edge. The rows had
been cut at the slices' edges, so the rails, which straddle the row edges,
reached 1 to 9 nm into the slices. Rows now stop a site and a row short.

005b. 966 violations were left after four rounds, 741 of them at slice 7's
east edge (VSS via stacks and the wires from its bus and ring pins down to
the east column's cells), and the router reported that the count no longer
fell. Rows now stop 1.08 um short of a slice's side, which leaves room for
the vias from its edge pins.

005c. Global route then overflowed (``GRT-0232``). The first routes had
been within 85% of capacity; hold repair on the global routes then put in
6,276 buffers along the spine. The routed clock trunks along the 1 mm spine
had drifted apart: at FF, ``u_tile_arbiter.g_request[6]`` was clocked at
427 ps against 298 ps at ``g_request[7]`` on the next scan link, where the
tree builder had balanced them on its wire estimate. The trees are now
evened out on their global routes (``repair_clock_tree``) before any other
repair. Top repairs had also used the kit's ``xp`` cells, whose weak drive
gave up to 987 ps slews into the slices' pins in flat timing, and layout
read a later release of one fast library beside the first; both now follow
the slice and sign-off.

005d. Both levels reached GDS with no router violation, slice +33.6 ps and
top +45.7 ps setup at SS, +5.4 and +12.0 ps hold at FF, in 4 min 51 s in
all. Sign-off's timing and layout checks of the top passed its slack in
every mode at every corner (on the slices' views), and failed electrical
and IR::

  fail slew/func/SS: 4 pins over; worst max_length7150/A 0.3342 ns (at most 0.32)
  fail drop/VDD: 2.0494 % (at most 1.9), 14.3 mV at _17562_ (12.987, 273.51)

The drop was read with the grid fed over all of its M9 pin shapes. The
configuration now feeds each bump at four points on the M9 straps under its
16 um pad, from the power grid stage's bump map.

005e. With the slice of run 004d the global routes again left 200 ps of
skew between the top's branches. The top's clock nets now run on M6 and M7
alone, and the tree is built on M6's resistance. Global route then kept 142
ps of skew on ``clk`` after evening out (``CTS-0929``) and hold repair put
in 4,974 buffers, but routing closed: +29.0 ps setup at SS, +12.0 ps hold at
FF after repair on the routes. On that top, sign-off's electrical check passed
with no slew over its limit.

005f. Sign-off's IR check, with each slice counted at its own whole run's
93.5 mW (755 mW in all), read 6.7% of static drop against the top's 1.9%
share, worst at the slices' M6 pins (``g_slice[3]``, 46.8 mV), and 12.5 mV
already in the spine under the first bump row::

  fail drop/VDD: 6.6849 % (at most 1.9), 46.8 mV at g_slice[3].u_slice (466.965, 164.517)

The current of all eight slices crossed M9 and M8 pairs of 1.6 um, two to a
bump pitch, and one M7 pair every 10.8 um over the slices. A drop analysis
of the grid alone, with the slices' power and the bump points, read 31.0 mV
for that grid, 16.2 mV with 2 um pairs four to a bump pitch and a second M7
set over the slices, 9.4 mV with six pairs to a pitch (the closest pitch
that M8 allows for 2 um pairs), and 7.4 mV with the M7 set over the slices
at 2.7 um. The last one was taken. Global route then overflowed after hold
repair once more (4,874 buffers, clock skew 178 ps on the global routes), so
the top's global route stage now repairs setup alone and hold waits for the
extracted routes, where 4,058 buffers routed clean. Top after repair on the
routes: setup +66.0 ps at SS, hold +5.7 ps at FF. A second build in another
folder from the same inputs gave the identical DEF.

Open
====

The top's tree is balanced on its estimate to within 25 ps but comes out
of global routing about 140 ps apart between branches, which costs some
5,000 hold buffers in the spine. The top's slack is timed on the slices'
Liberty views, not flat; flat timing is in run 006.

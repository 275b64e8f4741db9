.. ===========================================================================
.. 008-closing-signoff.rst  Closing whole sign-off of both levels
.. ===========================================================================

=====================================
008 Closing whole sign-off
=====================================

Both levels were built to GDS at eight threads and signed off whole, the
slice first and then the top on that slice, each with ``--record``: the
slice at commit ``f044fe0`` and the top at commit ``0bdb086``. The commits
between them change only the top's scripts, the records, the documents and
the pending list; no input of the slice's run (its RTL files, constraints,
bench, layout scripts and settings) differs between the two. A clean clone
of ``0bdb086`` passed ``.ci/run`` in 25 min 55 s, with the whole-run checks
of the other runs sharing the machine, and rebuilt both levels to DEFs
identical to the ones signed off.

Slice
=====

The slice passed all 28 checks that apply (46 min at ``-j 4``)::

  PASS  crossings    11 of 11 items passed
  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS smp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
Figure                          Run 006               Run 008
==============================  ====================  ====================
Setup slack, worst mode/corner  +45.2 ps              +31.0 ps
Hold slack, worst mode/corner   +8.6 ps               +13.9 ps
Static IR drop, VDD and VSS     0.47%                 0.21%, 0.26%
Power in the full-load window   93.5 mW               66.3 mW
Cells synthesized, placed       42,727, 57,092        44,716, 61,032
Die                             31,245 um2            31,245 um2 (frozen)
Wire                            511,121 um            516,720 um
==============================  ====================  ====================

The power no longer counts each bank twice (run 007a); the banks are at the
kit Liberty's own power, 2.84 to 2.88 mW each in the window. Hold is
repaired to 15 ps in the flow, which leaves margin for flat timing.

Top
===

The top's whole run (``-j 4``) took 2 h 14 min, most of it in DRC on the 642 windows drawn. It judged the top on the
slice of the run above (levels) and counted each slice at that run's
66.26 mW::

  PASS  slack        63 of 63 items passed
  PASS  electrical   19 of 19 items passed
  PASS  crossings    13 of 13 items passed
  PASS  ir           2 of 2 items passed
  FAIL  gatesim      0 of 24 items passed
  PASS  drc          3 of 3 items passed (642 of 3,210 windows drawn)
  PASS  levels       1 of 1 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF FAIL smp_top (not signed off): 28 passed; failed: gatesim

==============================  ====================  ====================
Figure                          Run 006               Run 008
==============================  ====================  ====================
Setup slack, worst mode/corner  +33.3 ps              +42.0 ps
Hold slack, worst mode/corner   +2.0 ps (FF)          +7.0 ps (FF)
Static IR drop, VDD and VSS     2.27%, 2.29%          1.25%, 1.41%
Power, with the slices          755.3 mW              539 mW (8.6 mW own)
Cells synthesized, routed       12,219, 28,115        12,172, 29,828
Hold buffers                    4,058                 7,705
Die                             318,553 um2           318,553 um2 (frozen)
==============================  ====================  ====================

The worst drop on both rails lies at the middle of a slice's M6 pins
(``g_slice[1]``, x = 205.17 um), where the analysis draws each pin's
current (run 007b); both rails are more than 10% under the top's 1.9%
share. With the slice's 0.21% and 0.26%, the levels sum to 1.46% on VDD
and 1.67% on VSS at full load, 1.83% and 2.09% at 1.25 times, against 3%.

The netlist simulations failed from the first nanoseconds of every run::

  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
        smp_ring_stop.sv:209: Assertion failed in smp_top_tb.dut.u_g_slice[0].u_slice.
        u_ring_stop.ap_ring_request_stable: ring stop request fields changed while
        regs_req was raised

The top's netlist runs with the slices as RTL from random starts. Each
slice's synchronized ring and core resets are themselves random for two
edges, and the handshake assertions, new in this pass, fired at 2 and 9 ns
on that start state. Commit ``dfd9cc0`` holds them off for the first 100
ns. A partial top run on that RTL (``--only gatesim``) passed 24 of 24,
the slice's design and bench checks and the top's design check passed, and
a ring stop that changes its request mid-handshake still failed the slice
bench. The whole runs on that RTL are not made in this record.

Own checks
==========

The project's own checks ran on the netlists and parasitics of the two runs
above, and on the final databases.

=================================  ==========================  =====================
Check                              Figure                      Limit
=================================  ==========================  =====================
SLVT share                         5.2% slice, 3.9% top        28%
Slice utilization, routed          47.5%                       45 to 55%
Channels between slices            10.854 um, no cells         12 um, no cells
Clock slew, every clock pin (SS)   67.7 ps, 67.1 ps            80 ps
Scan shift, every chain            8 and 8 flush               all
Control outputs after reset        none unknown                none
Bank power (power_banks)           macro_mw absent, shortfall  0.01 mW
                                   0 for both kinds
Idle power                         7.95% of 230.9 mW           15%
Two of eight slices busy           31.39% of 230.9 mW          40%
Flat timing, setup                 +21.5 ps (SS)               0
Flat timing, hold                  -4.13 ps (FF, 1 endpoint)   +5 ps margin
=================================  ==========================  =====================

Flat timing passes every endpoint in every mode at SS and FF but one: the
output ``axi_arid[2]`` from ``u_tile_arbiter.arid_q[2]`` misses hold by
4.13 ps at FF in each mode. Flat timing counts the outputs from a mean
clock arrival over the flat design's registers, which the slices' 108,000
registers put about 16 ps later at FF than the mean over the top's own that
the top's repair and sign-off count from. With the top's hold repaired to
10 ps on the routes, the same path read +4.75 ps; at 15 ps, -4.13 ps.
Commit ``c14c838`` repairs the clocked outputs' hold at the clock tree
stage against a 20 ps reserve, and a top built from it, timed flat with
this slice on the parasitics of a partial run of its own, passed every
endpoint::

  func   SS   setup   7.60   hold  36.17   PASS
  func   FF   setup 174.48   hold  10.32   PASS
  (shift and bist alike)
  FLAT TIMING PASS

The whole run of that top is not made in this record.

Not run or not met
==================

- The top's netlist simulations and flat timing, above; both stand in the
  pending list.
- The banks have typical-only Liberty; every path through a bank and the
  banks' power are estimates.
- The placement pictures in ``doc/images`` are those of run 006; the routed
  pictures are this run's.

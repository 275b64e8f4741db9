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

.. ===========================================================================
.. 006-whole-signoff.rst  Whole sign-off of both levels, and the own checks
.. ===========================================================================

=====================================
006 Whole sign-off of both levels
=====================================

Both levels were built to GDS at eight threads (``make layout_all``) and
signed off whole, the slice first: ``signoff run signoff/smp_slice.toml
--record`` on the slice of commit ``c26be13`` (layout unchanged since run
004d), then ``signoff run signoff/smp_top.toml --record`` on the top of
commit ``129df88``, whose views are those of that slice. The project's own
checks ran on the same netlists and parasitics. The RTL is that of commit
``6c5af76``. A clean clone of commit ``76796d9`` rebuilt both levels in CI
(``.ci/run``, 18 min 21 s, all checks passing) and gave DEFs identical to
the ones signed off.

Slice
=====

The slice passed all 28 checks that apply (47 min 6 s at ``-j 4``)::

  PASS  slack        54 of 54 items passed
  PASS  clocks       24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS smp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, which the run wrote to ``runs/signoff.csv``, are below.

==============================  ===================
Figure                          Slice
==============================  ===================
Setup slack, worst mode/corner  +45.2 ps
Hold slack, worst mode/corner   +8.6 ps
Static IR drop                  0.47% (3.29 mV)
Power in the full-load window   93.5 mW, 72.9 mW of it banks
Cells synthesized, placed       42,727, 57,092
Core, die                       22,226 um2, 31,245 um2
Wire                            511,121 um
==============================  ===================

Before this run passed, one whole run failed, and only its netlist
simulation, in run ``test=reset_fsw``: with ``scan_en`` high the scan
netlist shifts every flop, which the bench's forced-gate check had not
allowed for; the check now uses ``test_mode`` alone. An earlier whole run
was stopped once its crossing check failed on the shift-mode entries, which
sign-off does not search.

Top
===

The top's whole run (``-j 4``, 1 h 50 min) passed every check but one,
with its slack, clocks, electrical and power judged on the slices' views and
each slice counted at its own run's power; levels passed on the slice's run
above, and DRC passed on the 642 of 3,210 windows that the deck drew
(714,361 markers in 19 rules that stock blocks break too, not judged). Its static drop missed the top's share::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.265 % (at most 1.9), 15.9 mV at g_slice[1].u_slice (205.173, 164.517)
        fail drop/VSS: 2.2856 % (at most 1.9), 16 mV at g_slice[6].u_slice (859.653, 164.133)
  PASS  drc          3 of 3 items passed (642 of 3,210 windows drawn)
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL smp_top (not signed off): 28 passed; failed: ir

==============================  ===================
Figure                          Top
==============================  ===================
Setup slack, worst mode/corner  +33.3 ps
Hold slack, worst mode/corner   +2.0 ps (FF)
Static IR drop                  2.27% VDD, 2.29% VSS
Power, with the slices          755.3 mW (7.4 mW the top's own cells)
Cells synthesized, routed       12,219, 28,115 (taps and fill left out)
Die                             1064.826 x 299.160 um, 318,553 um2
==============================  ===================

The drop lies where the slices' current leaves the top's grid for their M6
pins. With each slice at 93.5 mW (755 mW in all) the first grid read 6.7%,
and the present one, with a denser M8 and M9 mesh and a second M7 set over
the slices (run 005f), 2.27%. Of each slice's 93.5 mW, 45.7 mW is the kit
bank Liberty's own power (2.82 mW a bank, mostly on the clock pin whatever
the enable), which sign-off counts beside the requirement's 1.5 and 2.5 mW
times duty (27.2 mW a slice). On the requirement's basis a slice draws about
48 mW; scaled by current alone, the drop would then be about 1.2%. That is
an estimate, not a run, and the item stays open in the pending list.

Own checks
==========

The project's own checks ran on the netlists and parasitics of these two
runs (``make flat_timing power_figures power_banks``) and on the final
databases (``make targets_slice targets_top``, the netlist simulations);
each case that must fail did.

=================================  ====================  =====================
Check                              Figure                Limit
=================================  ====================  =====================
SLVT share                         6.9% slice, 4.4% top  28%
Slice utilization, routed          46.2%                 45 to 55%
Channels between slices            10.854 um, no cells   12 um, no cells
Clock slew, every clock pin (SS)   62.2 ps, 63.1 ps      80 ps
Scan shift, every chain            8 and 8 flush         all
Control outputs after reset        none unknown          none
Idle power                         8.82% of full load    15%
Two of eight slices busy           31.85% of full load   40%
Flat timing, register paths        +51.4 ps, +9.4 ps     0
Flat timing, reset bounds          -136.9 ps (shift SS)  0
=================================  ====================  =====================

Power is standard-cell power of the whole flat design at TT with sign-off's
parasitics: 223.2 mW at full load (the workload's rebuild phase), 19.7 mW
idle and 71.1 mW with two slices busy. The banks' enable duty in the
full-load window is 0.960 (256x32) and 0.971 (256x64).

Flat timing passes five of its six mode and corner runs. In shift mode at
SS, ``fsw_rst_n`` reaches ``g_slice[1].u_slice/u_bus_stage.out_valid``
through the slices' test-mode reset bypass in 1137 ps, against the shift
constraints' 1000 ps bound on resets (five endpoints). The slices' views
are written in the functional mode, so the top's own sign-off, which times
the slices by their views, has no such arc. Paths between the top's clocked
ports and the slices' registers read up to -125.7 ps in flat timing against
budgets counted from a mean clock arrival that includes the slices'
registers; these are left to each level's own sign-off, which passed them.

Not run or not met
==================

- The shift-mode reset bound in flat timing, above. The tester holds the
  resets inactive while the chains shift; the bound is the functional
  mode's, and changing it changes the constraints of every stage.
- The banks have typical-only Liberty; every path through a bank and the
  banks' power are estimates. Sign-off adds the configured bank power to
  the kit Liberty's own (about 2.8 mW a bank), so the IR figures count the
  banks above the requirement's figure.
- Sign-off's crossing check takes the raw ``rst_n`` in the registers' reset
  gating on its listed reason alone (not verified).

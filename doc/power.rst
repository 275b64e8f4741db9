.. ===========================================================================
.. power.rst  Power figures and static drop of the sampler
.. ===========================================================================

=====================
Power and static drop
=====================

The sampler draws its power from an ASAP7 supply of 0.70 V at the typical
corner, through a bump array on a 50 um pitch over the top's M8 and M9
mesh. This document gives the three standard-cell power figures that the
requirement budgets, the banks' power on the basis that the specification
settles (section 11.6), and the static drop of each level. Every figure
names the run and the commit of the layout it was taken on. The layouts are
those of release 1.0, run 009 on commit ``2b84a33``.

Release 1.1 changes only the TAP, by an ECO on the release 1.0 top (run
010, and its release run 011 with the same figures). On its top,
sign-off's power and drop are those of release 1.0
(539.2 mW with the slices, 1.25% VDD and 1.41% VSS). The standard-cell
figures of section 1 read 238.4 mW at full load, 7.72% idle and 28.92% for
two of eight with the release 1.1 bench, whose patch changes the random data
that the simulator draws, and 231.2 mW, 7.96% and 31.37%, as below, with the
release 1.0 bench on the same netlist (run 010).

Release 1.2 lays the top out anew with the same slice, outline and grid
(run 013, commit ``2f9234c``). Its sign-off power is 538.1 mW with the
slices, of which the top's own cells draw 7.99 mW (9.11 mW in release 1.1),
and its static drop 1.25% on VDD and 1.41% on VSS. On its netlists the
standard-cell figures of section 1 read 237.3 mW at full load, 7.88% idle
and 29.11% for two of eight.

1. Standard-cell power
======================

The three figures are standard-cell power of the whole design, the top's
netlist with its eight slice netlists and the extracted parasitics of both
levels' run 009 sign-off, in the functional mode at TT. The activity comes
from the top bench on the RTL, mapped onto the netlists register by register
(specification, section 11.5). ``make power_figures`` prints them and fails
where a ratio passes its limit. The banks are left out, as the requirement
asks.

The figures are listed below, in mW.

==============  ===========================  ========  ==========  ========  =======
Figure          Window of the top bench      Power     Ratio       Limit     Result
==============  ===========================  ========  ==========  ========  =======
Full load       ``workload``, 3,575 to       231.2     100%        --        --
                6,855 ns
Idle            ``idle``, 2,400 to 4,400 ns  18.4      7.96%       15%       pass
Two of eight    ``two_of_eight``, 1,039 to   72.5      31.37%      40%       pass
                4,039 ns
==============  ===========================  ========  ==========  ========  =======

Of the full-load figure, 32.9 mW is the clock network, 131.2 mW internal
power, 99.4 mW switching and 0.6 mW leakage. Idle power is mostly the
clock trees up to the clock gates and the registers that cannot be gated.

2. Banks
========

Each bank counts at the larger of its kit Liberty's power in the full-load
window and the requirement's figure times its enable duty. The kit's view
charges 1.345 pJ on each clock edge, whatever the enable, and 0.129 mW of
leakage, 2.819 mW a bank at 1 GHz, which is the larger for both kinds
(specification, section 11.6). Over the top's full-load window the 128
banks have a mean enable duty of 0.962 (0.943 to 0.976). At the
requirement's figure times that duty they would draw 215.8 mW in all; at
the Liberty's, which the drop analysis counts, they draw about 366 mW
(2.84 to 2.88 mW each in the slice's sign-off power check, run 009).

3. Static drop
==============

The drop is analysed by sign-off at full-load power, each level on its own
grid, the slice with its banks and the top with each slice at its own run's
power (66.3 mW). The requirement's limit of 3% per rail applies at 1.25
times full-load power, and the drops of the levels add. The analysis is
static and linear, so the drop at 1.25 times is 1.25 times the figure.

=============  ===================  ===================  ==============================
Level          VDD at full load     VSS at full load     VDD, VSS at 1.25 times
=============  ===================  ===================  ==============================
Slice          0.21% (1.48 mV)      0.26% (1.79 mV)      0.27%, 0.32%
Top            1.25% (8.73 mV)      1.41% (9.87 mV)      1.56%, 1.76%
Sum            1.46%                1.67%                1.82%, 2.08% (limit 3%)
=============  ===================  ===================  ==============================

The top's figures count 539.2 mW in all, the slices' 530.1 mW and the
top's own 9.1 mW. Its worst drop on both rails lies at the middle of a slice's
M6 supply pins (``g_slice[1]``, x = 205.17 um), where the drop analysis
draws each pin's current. Both lie more than 10% under the top's 1.9%
share. The maps of both levels and both rails, from the same runs, are
below. Each
square shows the worst drop of the pins in it, from black (none) to the
level's worst.

.. image:: images/smp_slice_ir_vdd.png
.. image:: images/smp_slice_ir_vss.png
.. image:: images/smp_top_ir_vdd.png
.. image:: images/smp_top_ir_vss.png

4. What the figures leave out
=============================

- Glitches: the activity comes from an RTL run without cell delays, so
  glitch power is not counted.
- The window: each figure is the mean over its window of the bench; a
  different seed moves the top's full-load phase by up to 26 ns, and the
  window keeps 15 ns inside it.
- The banks' view is typical-only and takes no account of the enable, so
  their power, the drop that contains it and every path through a bank are
  the kit's estimates.
- The drop is static; no dynamic drop or electromigration limit is judged
  (the kit's technology file gives no current limits).

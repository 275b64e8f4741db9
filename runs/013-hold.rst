.. ===========================================================================
.. 013-hold.rst  Release 1.2 top: layout and whole sign-off
.. ===========================================================================

========================================
013 Release 1.2 top: layout and sign-off
========================================

Run 013 is the first layout of the release 1.2 plan (run 012, design review
section 8) and its whole sign-off with ``--record``. The top was built by
``make top_final top_gds SLICE_DB=build/smp_slice/9_final.odb`` on commit
``2f9234c``; a later build at ``5be063a``, whose changes read nothing that
layout reads, gave the same DEF (SHA-256 ``49dd7933...``). The slice was
rebuilt by the same make from its own sources, whose comments had changed,
to release 1.1's DEF and GDS (``fd2d3463...`` and ``8ba9bcfd...``).

Layout
======

The clock tree stage delayed 5 registers' clocks toward the mean, and its
hold repair put in 1,932 cells on placement estimates. The routed repair
stage delayed 13 more register clocks after routing, then repaired hold
in two rounds::

  registers on port paths delayed toward the mean: 13 buffers, 26 nets routed again
  hold round 1: 326 endpoints under 12.0 ps, hold FF -0.1 ps, SS 13.2 ps
  hold round 1: 326 buffers, 652 nets routed again
  hold round 2: 1 endpoints under 12.0 ps, hold FF 12.0 ps, SS 29.5 ps
  hold round 3: 0 endpoints under 12.0 ps, hold FF 12.0 ps, SS 29.5 ps

The stage's own timing was setup +33.1 ps at SS and hold +12.0 ps at FF,
with no router violation. Its checks of the port registers and of the named
references passed:

=========  ======  =====  ============  ============  ===============
Clock      Corner  Mean   Earliest      Latest        Named register
=========  ======  =====  ============  ============  ===============
clk        SS      498.2  -9.9          +15.3         +1.1
clk        FF      317.4  -8.0          +14.0         -1.4
ring_clk   SS      350.1  -5.2          +2.2          +0.6
ring_clk   FF      230.8  -4.2          +3.0          -0.9
tck        SS      109.3  -0.5          +0.4          +0.1
tck        FF      69.2   -0.7          +0.3          +0.0
=========  ======  =====  ============  ============  ===============

The table gives each clock's mean arrival and the distance of its earliest
and latest register on a port path, and of its named reference register,
from the mean, in ps (``8_eco_port_registers.rpt``,
``8_eco_port_references.rpt``).

Hold buffers before and after
=============================

``make hold_classes`` on run 011's release 1.1 top (run 012) and on this
layout gives the classes below; the HB cells count as one buffer each.

======================  ===========  ===========  ================================
Class                   Release 1.1  Release 1.2  Release 1.2, mean check and slack
======================  ===========  ===========  ================================
bus entry               2,440        639          13 ps, 19.6 ps
bus exit                323          1            17 ps, 25.4 ps
AXI beats               2,129        640          17 ps, 17.8 ps
requests and results    2,281        558          126 ps, 21.5 ps
ring, TAP and BIST      13           5            11 ps, 25.0 ps
scan                    921          325          19 ps, 22.4 ps
clocked outputs         10           0            -
other                   169          91           16 ps, 29.0 ps
total                   8,286        2,259
======================  ===========  ===========  ================================

Of the 2,259, 1,932 come from the clock tree stage (547 HB1xp67, 310
HB2xp67, 566 HB3xp67, 437 HB4xp67 and 72 buffers) and 327 from the routed
stage, all of them BUFx2: every shortfall there was under one BUFx2's
delay at each corner. The skew and OCV terms
of the port classes are little changed (for the bus entry 16 ps and 32 ps,
against 28 ps and 32 ps): the ports still pay the derates on the whole
clock paths, which the limits set, and most of the cut comes from the
routed repair, the hold cells, the margins and the tree's balance.

Worst path of each class, before and after, at FF (lines of the full
reports of ``make hold_classes``, ``build/hold/*/worst.rpt``, in ps):

Bus entry, release 1.1:

::

  fsw_in_data[233] -> u_bus_entry.out_data[233]$_DFF_P_ (FF, 6 hold cells)
    0.5 285.5 ^ u_beat_dist.g_entry[0].value[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 285.5 v input external delay
    1 1.6 287.1 v fsw_in_data[233] (in)
    0.1 378.6 v u_bus_entry.out_data[233]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.9 345.5 ^ u_bus_entry.out_data[233]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 355.5 clock uncertainty
    0.0 355.5 clock reconvergence pessimism
    7.9 363.4 library hold time
    15.1 slack (MET)

Bus entry, release 1.2:

::

  fsw_in_data[232] -> u_bus_entry.out_data[232]$_DFF_P_ (FF, 2 hold cells)
    0.2 295.0 ^ u_bist_ctrl.g_stage[4].u_stage.fail_data_out[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 295.0 v input external delay
    1 1.4 296.3 v fsw_in_data[232] (in)
    0.0 371.1 v u_bus_entry.out_data[232]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.3 343.1 ^ u_bus_entry.out_data[232]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 353.1 clock uncertainty
    0.0 353.1 clock reconvergence pessimism
    6.0 359.1 library hold time
    12.0 slack (MET)

Bus exit, release 1.1:

::

  g_slice[7].u_slice -> u_bus_exit.out_data[64]$_DFF_P_ (FF, 2 hold cells)
    1.3 161.5 ^ g_slice[7].u_slice/clk (smp_slice)
    1 204.2 365.7 v g_slice[7].u_slice/fsw_out_data[64] (smp_slice)
    0.0 393.7 v u_bus_exit.out_data[64]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.1 352.8 ^ u_bus_exit.out_data[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 362.8 clock uncertainty
    -19.7 343.1 clock reconvergence pessimism
    8.3 351.4 library hold time
    42.4 slack (MET)

Bus exit, release 1.2:

::

  g_slice[7].u_slice -> u_bus_exit.out_data[12]$_DFF_P_ (FF, 1 hold cells)
    1.6 161.9 ^ g_slice[7].u_slice/clk (smp_slice)
    1 190.1 352.1 v g_slice[7].u_slice/fsw_out_data[12] (smp_slice)
    0.0 368.9 v u_bus_exit.out_data[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.0 345.9 ^ u_bus_exit.out_data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 355.9 clock uncertainty
    -19.8 336.0 clock reconvergence pessimism
    7.5 343.5 library hold time
    25.4 slack (MET)

AXI beats, release 1.1:

::

  axi_rdata[38] -> u_beat_dist.g_entry[0].value[38]$_DFF_P_ (FF, 6 hold cells)
    0.5 285.5 ^ u_beat_dist.g_entry[0].value[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 285.5 v input external delay
    1 2.7 288.2 v axi_rdata[38] (in)
    0.0 371.2 v u_beat_dist.g_entry[0].value[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    3.7 332.3 ^ u_beat_dist.g_entry[0].value[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 342.3 clock uncertainty
    0.0 342.3 clock reconvergence pessimism
    8.4 350.7 library hold time
    20.5 slack (MET)

AXI beats, release 1.2:

::

  axi_rdata[107] -> u_beat_dist.g_entry[1].value[107]$_DFF_P_ (FF, 2 hold cells)
    0.2 295.0 ^ u_bist_ctrl.g_stage[4].u_stage.fail_data_out[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 295.0 v input external delay
    1 2.0 296.9 v axi_rdata[107] (in)
    0.0 377.2 v u_beat_dist.g_entry[1].value[107]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.8 350.0 ^ u_beat_dist.g_entry[1].value[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 360.0 clock uncertainty
    0.0 360.0 clock reconvergence pessimism
    5.2 365.2 library hold time
    12.0 slack (MET)

Requests and results, release 1.1:

::

  res_ready[2] -> g_slice[2].u_slice (FF, 3 hold cells)
    0.5 285.5 ^ u_beat_dist.g_entry[0].value[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 285.5 ^ input external delay
    1 1.0 286.5 ^ res_ready[2] (in)
    0.4 343.4 ^ g_slice[2].u_slice/res_ready (smp_slice)
    1.7 190.2 ^ g_slice[2].u_slice/clk (smp_slice)
    10.0 200.2 clock uncertainty
    0.0 200.2 clock reconvergence pessimism
    121.0 321.2 library hold time
    22.1 slack (MET)

Requests and results, release 1.2:

::

  req_data[478] -> g_slice[4].u_slice (FF, 1 hold cells)
    0.2 295.0 ^ u_bist_ctrl.g_stage[4].u_stage.fail_data_out[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 295.0 v input external delay
    1 0.8 295.8 v req_data[478] (in)
    0.8 330.7 v g_slice[4].u_slice/req_data[94] (smp_slice)
    2.1 190.7 ^ g_slice[4].u_slice/clk (smp_slice)
    10.0 200.7 clock uncertainty
    0.0 200.7 clock reconvergence pessimism
    117.6 318.3 library hold time
    12.4 slack (MET)

Ring, TAP and BIST, release 1.1:

::

  ring_in_data[9] -> u_ring_master.outside_request[9]$_DFF_P_ (FF, 1 hold cells)
    1.6 196.0 ^ u_ring_master.loop_out_data[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 196.0 v input external delay
    1 7.2 203.2 v ring_in_data[9] (in)
    0.0 272.0 v u_ring_master.outside_request[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    4.8 228.3 ^ u_ring_master.outside_request[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 238.3 clock uncertainty
    0.0 238.3 clock reconvergence pessimism
    7.6 245.9 library hold time
    26.1 slack (MET)

Ring, TAP and BIST, release 1.2:

::

  ring_in_data[38] -> u_ring_master.outside_request[38]$_DFF_P_ (FF, 1 hold cells)
    0.3 214.1 ^ u_ring_master.pass_data_q[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 214.1 v input external delay
    1 6.2 220.3 v ring_in_data[38] (in)
    0.0 276.0 v u_ring_master.outside_request[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.5 248.8 ^ u_ring_master.outside_request[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 258.8 clock uncertainty
    0.0 258.8 clock reconvergence pessimism
    1.3 260.1 library hold time
    15.8 slack (MET)

Scan, release 1.1:

::

  u_beat_dist.g_stage[7].u_stage.read_index$_SDFFE_PP0P_ -> u_beat_dist.g_stage[7].u_stage.mine[1]$_DFFE_PP_ (FF, 1 hold cells)
    1.0 292.1 ^ u_beat_dist.g_stage[7].u_stage.read_index$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.0 331.9 v u_beat_dist.g_stage[7].u_stage.mine[1]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_R)
    1.4 332.6 ^ u_beat_dist.g_stage[7].u_stage.mine[1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    10.0 342.6 clock uncertainty
    -40.0 302.6 clock reconvergence pessimism
    10.3 312.9 library hold time
    19.0 slack (MET)

Scan, release 1.2:

::

  u_beat_dist.g_stage[7].u_stage.g_entry[1].value[190]$_DFF_P_ -> u_beat_dist.g_stage[7].u_stage.g_entry[0].value[163]$_DFF_P_ (FF, 1 hold cells)
    1.3 291.9 ^ u_beat_dist.g_stage[7].u_stage.g_entry[1].value[190]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 346.3 v u_beat_dist.g_stage[7].u_stage.g_entry[0].value[163]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    2.0 342.2 ^ u_beat_dist.g_stage[7].u_stage.g_entry[0].value[163]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 352.2 clock uncertainty
    -28.2 323.9 clock reconvergence pessimism
    9.5 333.4 library hold time
    12.8 slack (MET)

Clocked outputs, release 1.1:

::

  u_bus_exit.out_data[168]$_DFF_P_ -> fsw_out_data[168] (FF, 1 hold cells)
    0.6 308.7 ^ u_bus_exit.out_data[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.5 385.0 ^ fsw_out_data[168] (out)
    0.7 327.8 ^ u_beat_dist.g_entry[0].value[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 337.8 clock uncertainty
    -3.8 334.0 clock reconvergence pessimism
    0.0 334.0 output external delay
    51.0 slack (MET)

Clocked outputs, release 1.2: no hold buffer on such a path.

Other, release 1.1:

::

  axi_arready -> u_tile_arbiter.arvalid_q$_SDFFE_PP0P_ (FF, 2 hold cells)
    0.5 285.5 ^ u_beat_dist.g_entry[0].value[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 285.5 ^ input external delay
    1 1.0 286.4 ^ axi_arready (in)
    0.0 351.8 v u_tile_arbiter.arvalid_q$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    0.8 310.6 ^ u_tile_arbiter.arvalid_q$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    10.0 320.6 clock uncertainty
    0.0 320.6 clock reconvergence pessimism
    8.4 329.0 library hold time
    22.8 slack (MET)

Other, release 1.2:

::

  axi_arready -> u_tile_arbiter.outstanding[2]$_SDFF_PP0_ (FF, 2 hold cells)
    0.2 295.0 ^ u_bist_ctrl.g_stage[4].u_stage.fail_data_out[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0 295.0 v input external delay
    1 1.9 296.9 v axi_arready (in)
    0.0 372.5 v u_tile_arbiter.outstanding[2]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
    1.3 340.7 ^ u_tile_arbiter.outstanding[2]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
    10.0 350.7 clock uncertainty
    0.0 350.7 clock reconvergence pessimism
    8.0 358.7 library hold time
    13.8 slack (MET)


Sign-off
========

``signoff run signoff/smp_top.toml --out build/signoff/smp_top -j 4
--record`` ran on the layout above at commit ``2f9234c``, from 05:18 to
08:05 UTC (2 h 47 min), sharing the machine with a clean-clone CI run,
flat timing and the power figures for part of it. Its verdict is SIGNOFF
PASS: 30 checks passed, and frozen, antenna, faults and record had nothing
to judge (no frozen table, no antenna rules in the kit, no listed fault,
and a recording run writes its figures). The slice's verdict that
``levels`` reads is run 011's, on the same GDS and RTL. The main figures,
beside release 1.1's (run 011):

============================================  ===================  ===================
Figure                                        Release 1.1          Run 013
============================================  ===================  ===================
Setup at SS, hold at FF, every mode           +29.1 ps, +10.3 ps   +40.0 ps, +7.6 ps
Registers on port paths from the mean         29.7 ps              16.0 ps
Placed cells, cell area                       30,740, 4,662.9 um2  24,551, 4,149.5 um2
Top's own power (internal, switching,         9.11 mW              7.99 mW
leakage)
Power with the slices                         539.2 mW             538.1 mW
Static drop, VDD and VSS                      1.25%, 1.41%         1.25%, 1.41%
Coverage, lines and branches                  100%, 100%           100%, 100%
Mutants, all and control                      28 of 30, 19 of 20   28 of 30, 19 of 20
============================================  ===================  ===================

The goals against release 1.1 (placed cells, cell area, own power, hold of
5 ps at FF in func, shift and bist) passed, and ``record`` renewed
``runs/signoff.csv``. An earlier ``--only timing`` run on the same layout
(``build/signoff/smp_top.timing``, 05:04 to 05:40) gave the same slack.

Own checks
==========

Flat timing and the power figures ran on the netlist and parasitics of
that ``--only timing`` run (``FLAT_TOP_OUT`` and ``POWER_TOP_NETLIST``,
``POWER_TOP_SPEF`` pointed there), which extracted the same layout as the
whole run:

============================  ==================================================
Check                         Result
============================  ==================================================
``make flat_timing``          every mode at SS and FF passes; setup +33.73 ps
                              (SS), hold +7.55 ps (FF), 5 ps asked at FF
``flat_timing_hold_case``     fails on hold with 500 ps asked at FF, as it must
``make power_figures``        237.3 mW at full load, idle 7.88%, two of eight
                              29.11%; both pass
``power_banks``, its cases    pass; each case is refused
============================  ==================================================

Pictures
========

The routed top is ``doc/images/smp_top_final.png`` and its clock wiring
``doc/images/smp_top_clock.png`` (``make pictures``).

.. image:: ../doc/images/smp_top_clock.png

What failed on the way
======================

- ``make views`` stopped on the first try: the hand-off constraint writer
  knew the helper's ``at_mean_arrival`` line but not the named register's
  procedure. It now resolves both, and gives the named register's arrival
  at each corner in a comment.
- The clean-clone CI run of ``2f9234c`` failed one target item: the check
  ``hold_buffers`` took each HB cell for a stray cell named hold. Commit
  ``5be063a`` accepts the hold cells; everything else in that run passed.

CI
==

A clean clone of ``5be063a`` passed ``.ci/run`` in 32 min 42 s and rebuilt
both levels to the DEFs above. Its own checks on the layouts include the
ones below, which this record cites for run 013's layout:

============================  ==================================================
Check                         Result
============================  ==================================================
``hold_buffers``              2,259 (4,100 at most); its case fails
``release_pins``              2,416 pin shapes and the die as release 1.1's;
                              its case (a pin moved 2 um) fails on pins and order
``slvt_share``                6.4% of 24,551 cells at the top, 5.2% in the slice
``channel_width``             10.854 um, no cells
``clock_slew``                70.7 ps at the top (SS), 68.1 ps in the slice,
                              80 ps at most, on the check's own extraction
scan shift, four-state        8 and 8 chains flushed; no control output unknown
============================  ==================================================

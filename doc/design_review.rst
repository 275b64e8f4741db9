.. ===========================================================================
.. design_review.rst  Review findings, fixes and their coverage
.. ===========================================================================

=======================
Design review findings
=======================

The plan was reviewed against the requirements before design work began, and
again later. Each finding below gives the failing case, its severity, the fix
now in the specification, and the bench run or flow run that covers it.
Bench runs are named ``level:run`` after their plusargs (for example
``slice:test=workload``). A row whose coverage has not yet run to completion
says so.

1. Limits, errors and mode changes
==================================

The first table lists the findings on resets, errors and mode changes.

====  =================================================  ========  =====================================================  ===================================
ID    Failing case                                       Severity  Fix                                                    Covered by
====  =================================================  ========  =====================================================  ===================================
R1    ``rst_n`` alone during an outstanding burst, then  high      ``rst_n`` is also the AXI port's ARESETn; the top      ``slice:test=reset_core``,
      a load in the first cycle after release: old                 drops any beat whose ID has no burst outstanding       ``top:test=reset_core``,
      beats taken as the new tile, or the R channel                and sets a sticky error bit                            ``top:test=axi_errors``
      stopped by an idle builder
R2    BIST started during traffic: samples read march    medium    BIST entry drains every slice, the bank select         ``slice:test=bist``,
      data with status OK, write queues stop the                   switches only with every macro enable low, and         ``top:test=bist``
      shared R channel, stale slots serve patterns                 leaving BIST marks every slot EMPTY
R3    Asynchronous-reset flops cannot be scan-swapped    medium    every register takes a synchronous reset from its      scan shift simulation (not yet
      on ASAP7                                                     domain's synchronizer; only synchronizers and the      run), flow check of reset pins
                                                                   TAP see a raw reset
R4    A fetch queue of 4 to 6 entries behind a credit    medium    request port and footprint stages hold on a stall      queue-depth script at depths 4, 8
      loop over the front stages gives 571 samples per             with registered ready                                  and 12 (own script: the sign-off
      1,000 cycles                                                                                                        bench cannot override parameters)
R5    A core reset drops frame-store writes in the       medium    bus stages clear only on ``fsw_rst_n``                 ``slice:test=reset_core``,
      stages                                                                                                              ``top:test=reset_core``
====  =================================================  ========  =====================================================  ===================================

2. Budgets
==========

The second table lists the findings on area, floorplan, power and timing
budgets.

====  =================================================  ========  =====================================================  ===================================
ID    Failing case                                       Severity  Fix                                                    Covered by
====  =================================================  ========  =====================================================  ===================================
B1    The north macro row was 132.3 um wide against a    high      each row holds two EE, two EO, two OE and two OO       slice floorplan run with the macro
      120 um core                                                  banks, 115.6 um, flush with the core edges             legality check and the floorplan
                                                                                                                          target script
B2    One IR source point per bump read 2.7% at the top  high      VDD and VSS bumps alternate on the 50 um array; each   sign-off IR check at both levels,
      against its 1.9% share                                       bump feeds points over its pad footprint               run 006
B3    Utilization sized from the first synthesis lands   medium    core sized for 50% of the placed and routed cells      utilization target script on the
      well over 50%                                                outside the macros, starting at 2.8 times the          routed slice, run 006
                                                                   synthesized area; macro clock pins on the register
                                                                   tree
B4    About 3 um at each die end for some 300 bus wires  medium    end columns about 12 um wide hold the entry and exit   top global and detailed route,
                                                                   stages                                                 run 005
B5    Shift-mode hold misses on the slice-to-slice       medium    each slice chain ends in a lockup latch; ``scan_in``,  flat timing across the hierarchy
      chain joints across the 12 um channels                       ``fsw_in`` and ``ring_in`` get minimum input budgets   at FF, run 006
====  =================================================  ========  =====================================================  ===================================

3. Ordinary operation
=====================

The third table lists the findings on throughput and latency.

====  =================================================  ========  =====================================================  ===================================
ID    Failing case                                       Severity  Fix                                                    Covered by
====  =================================================  ========  =====================================================  ===================================
O1    One-word write queues steal a cycle per queued     high      per-bank write queues of at least 4 words; a cycle     ``top:test=workload``
      word and hold the R channel for about 194 cycles             stolen only when a queue is full or the tile has       (``refill_rate_milli`` of the
      a tile, so eight rebuilding slices reach 0.66                ended                                                  lowest slice), ``slice:test=workload``
O2    A filled queue stays filled while requests arrive  medium    the 22-cycle limit holds for samples without bank      ``slice:test=latency``
      at the service rate, so latency grows by the                 conflicts; the specification states the latency        (``max_latency_cycles``), latency
      backlog                                                      under backlog                                          under backlog from the workload
O3    The north macro row was wider than the slice       high      as B1                                                  as B1
      (found independently of B1)
====  =================================================  ========  =====================================================  ===================================

4. Second review
================

A second reading of the plan against the requirements gave four cases. The
table gives each with its fix.

====  =================================================  ========  =====================================================  ===================================
ID    Failing case                                       Severity  Fix                                                    Covered by
====  =================================================  ========  =====================================================  ===================================
S1    Bus entry and exit flops and macro capture         high      the tap step places taps in every row, short rows      sign-off early tap rule on the
      registers stand in rows under 14 um beside a                 beside a macro included (672 taps in the slice's 336   placed slice and the placed top
      macro, which get no well taps                                short rows, 3,852 in the top's 1,926)                  (``make early``, ``make top_early``)
S2    ``trst_n`` released through a synchronizer needs   high      the TAP's state and instruction registers reset        ``top:test=tap``
      ``tck`` edges and swallows the first TMS values              asynchronously and directly from ``trst_n``
S3    Asynchronous reset assertion changes ready and     medium    every reset synchronizer asserts and releases on a     ``slice:test=resets_min``,
      valid inside the setup window of running                     clock edge, so port valid and ready change only        ``top:test=resets_min`` and the
      neighbours                                                   after an edge                                          port assertions
S4    Frame-store writes just after ``fsw_rst_n`` rises  medium    the interface gives the first accepted edge (the       ``slice:test=reset_fsw``,
      are lost without indication                                  fourth after release) and requires
                                                                   ``fsw_in_valid`` low before it                         ``top:test=reset_fsw``
====  =================================================  ========  =====================================================  ===================================

5. Architecture changes
=======================

Changes made to the plan after the reviews get a row here too.

====  =================================================  ========  =====================================================  ===================================
ID    Change                                             Severity  Review                                                 Covered by
====  =================================================  ========  =====================================================  ===================================
A1    Reset synchronizers assert synchronously (S3)      medium    a reset now takes effect two edges after assertion,    ``slice:test=resets_min``,
                                                                   so the minimum lengths of the interface count those    ``top:test=resets_min``
                                                                   edges; a stopped ``clk`` no longer resets
A2    TAP reset asynchronously from ``trst_n`` (S2)      low       the TAP is not scanned, so its asynchronous-reset      ``top:test=tap``
                                                                   flops need no scan twin
====  =================================================  ========  =====================================================  ===================================

6. Closure
==========

The first whole sign-off (run 006) and the reviews of its records left the
findings below. Each row gives the failing case, the fix and the run that
closes it; runs 007 to 009 are in ``runs/``.

====  =================================================  ========  =====================================================  ===================================
ID    Failing case                                       Severity  Fix                                                    Covered by
====  =================================================  ========  =====================================================  ===================================
C1    Each bank counted at the kit Liberty's power plus  high      a bank counts at the larger of its Liberty power and   run 008 slice ``power`` and ``ir``,
      the requirement's figure times duty: 72.9 mW of              the requirement's figure times duty; ``macro_mw`` is   ``make power_banks``
      banks a slice against 27.2 mW                                the shortfall, zero for both kinds
C2    Top static drop 2.27% against 1.9%, the slices'    high      one M7 pair astride each slice's middle, where the     run 008 top ``ir``
      current drawn at each M6 pin's middle 2.3 to 3.1             drop analysis draws each pin's current
      um from the nearest M7 strap
C3    Slice static drop 0.547% against 0.5% in the       medium    M5 pairs every 2.7 um                                  run 008 slice ``ir``
      banks' pin channels, 4 um of rail from a strap
C4    Flat timing in shift mode at SS: ``fsw_rst_n``     medium    the shift mode bounds the resets by the shift period   run 008 flat timing, scan-shift
      through the slices' reset bypass in 1137 ps                  (10 ns at the top, 5 ns in the slice); the scan-shift  check ``resets_held``
      against a 1000 ps bound                                      simulation checks that the resets hold
C5    Flat port paths at -125.7 ps, left to each         high      the slices' views read their extracted wires back      run 008 flat timing
      level's own sign-off; the views had been written             (they had understated insertion by about 60 ps and
      on unloaded wires                                            clock-to-output by up to 330 ps); flat timing now
                                                                   judges every endpoint
C6    Stock top clock tree: slices' pins 34 ps apart,    high      matched trunks from the row's middle to every slice    run 007e clock report, run 008 top
      spine registers 60 ps behind the slices'                     pin, tree builder below the spine's leaf buffers,      ``slack`` and ``clocks``
      registers, 4,058 hold buffers                                leaves balanced to the slices' view insertion
C7    ``rst_n`` in every register's reset gating,        medium    the bypass mux is built from kit cells in the          run 008 ``crossings`` at both levels
      passed on a listed reason alone                              synchronizer's wrapper and kept through synthesis
C8    Timing exceptions stood on their reasons alone     medium    each names its support: crossing and reset entries,    run 008 ``design``, ``bench``;
                                                                   handshake assertions in the RTL, scan-shift checks     ``make scan_shift_cases``
                                                                   ``scan_en_settled`` and ``resets_held``
C9    Slice die grew 14 rows after a new synthesis,      medium    the floorplan keeps the frozen height                  run 008 ``goals`` (``die_area_um2``)
      past the outline frozen at RTL freeze
C10   Top ``scan_en`` slew 1.29 ns on a tree kept from   medium    the tree's buffers stay, repair may buffer its nets    run 008 top ``electrical``
      repair along the 1 mm spine
C11   Slice output ``bist_fail[12]`` driven from 210 um  medium    the slice's repairs buffer every wire over 100 um      run 008 top ``electrical``
      away: 0.416 ns at the top against 0.32 ns
C12   A ``trst_n`` pulse between two ``tck`` edges       low       none in release 1.0, where ``trst_n`` was not to be    release 1.1 ECO, section 7
      clears the ring packet while ``ring_req`` is                 asserted during a ring access; fixed in release 1.1
      raised, so the ring master may take mixed bits               (section 7)
C13   The top's netlist runs start the slices' RTL from  high      the two handshake assertions are held off until the    top ``gatesim``;
      random states, and the slice RTL's ring                      first clock edge at which the module's synchronized    ``make bench_time_unit``,
      handshake assertions fired at 2 and 9 ns, before             reset is low, whatever the time unit                   ``make bench_unit_case``
      the slices' resets had acted
C14   Flat timing at FF: ``axi_arid[2]`` missed hold by  medium    the top's clocked outputs are repaired for hold        run 009 flat timing
      4.13 ps, counted from a mean clock arrival that              against a 20 ps reserve in the layout flow
      the slices' registers put 16 ps later than the
      top's own
C15   The top bench's reset tasks released a reset by a  medium    each reset task returns only once its release has      run 009 top ``bench``; the top's
      nonblocking assignment and returned in the same              landed                                                 12 runs in the project's simulator
      time step, so a ring access started at once saw
      the reset still low; the project's simulator
      failed ``reset_ring`` and ``resets_min``
====  =================================================  ========  =====================================================  ===================================

7. Release 1.1: TAP reset in a ring access
==========================================

Release 1.1 fixes C12 by a late change on the release 1.0 top, so that
``trst_n`` may be asserted at any time. The plan (the ring packet without a
reset) was reviewed before the patch against the requirements, the
specification's sections on the ring master, the TAP and the resets, and the
interface's reset tables. The review worked ``trst_n`` through each phase of
a TAP ring access (request raised, in the ring master's synchronizer, taken,
acknowledge raised, acknowledge back in ``tck``, response latched), with
``ring_rst_n`` in either order, during a BIST start, and before a new access
that follows at once. It found the faults below. In every other case the
plan held.

====  =================================================  ========  =====================================================  ===================================
ID    Failing case                                       Severity  Fix                                                    Covered by
====  =================================================  ========  =====================================================  ===================================
E1    ``trst_n`` that races the ``tck`` edge leaving     medium    the packet is loaded at the edge that enters           ``ap_ring_request_stable`` in every
      Update-DR: the data and state registers clear                Update-DR, one edge before ``ring_req`` rises, so it   run; ``top:test=resets_min``;
      within the packet's setup time while                         never changes at or after that edge; a functional      run 010 ``equiv``, ``rtl``,
      ``ring_req`` rises and is cleared tens of ps                 ECO of three cells                                     ``frozen``
      later; a synchronizer that takes the runt gives
      a packet of new, cleared and old bits
E2    A late acknowledge of a cut-off access, seen in    medium    none needed: the response register loads only while    ``top:test=resets_min`` (first
      ``tck`` after the reset, could load the response             the TAP's own request is up, as in release 1.0; the    capture after each ``trst_n``
      register with the cut-off response                           specification now says so                              reads bits 55:0 as 0)
E3    The netlist without the packet reset no longer     medium    the change is a patch in ``eco/`` applied to a copy    run 010 ``equiv``, ``rtl``
      matches the release 1.0 RTL                                  of the sources, and the ECO has its own sign-off
                                                                   configuration, checked against the patched RTL
E4    What a ``RING_ACCESS`` Capture-DR reads after      low       interface section "Resets alone": bits 55:0 read 0     ``top:test=resets_min`` (bits 55:0;
      ``trst_n`` was not stated                                    until a TAP access completes, busy reads 1 while a     busy 1 is not reached, since the
                                                                   cut-off access runs                                    cut-off access ends first)
E5    ``trst_n`` with ``ring_rst_n``: a taken access     low       interface section "Resets alone": it ends as for       ``top:test=resets_min`` (all four
      does not complete, and a request raised while                ``ring_rst_n`` alone; a request raised in the ring     resets together),
      the ring master is in reset had no stated                    master's reset is answered with ``err`` = 1            ``top:test=reset_ring`` (a TAP
      outcome                                                                                                             access across ``ring_rst_n``)
E6    A BIST start cut off by ``trst_n`` had no stated   low       interface section "Resets alone": it may or may not    ``top:test=bist`` (``trst_n`` in
      outcome                                                      start a run, and a run goes on                         a run); no run cuts a start
                                                                                                                          itself
E7    Nothing asked for ``trst_n`` at power-up or said   low       interface section "Resets alone" and integration       ``tap`` (``trst_n`` with ``tck``
      how it is released                                           notes section 5: asserted at power-up, released with   stopped and TMS high)
                                                                   ``tms`` at 1 or half a ``tck`` period before the
                                                                   first edge that counts
====  =================================================  ========  =====================================================  ===================================

8. Release 1.2: top clock plan and hold repair
==============================================

Release 1.2 lays the top out anew to cut its hold buffers (run 012 gives
the causes). Before the first layout of the plan, one reviewer with no part
in it read the plan against the slices' timing views and a scratch layout
of it, and timed func at 1 GHz, shift at 100 MHz with the lockup latches and
BIST at speed, at SS and FF, both with the layout's extraction and with a
fresh one made as sign-off makes it. The trunks' skew (8.0 ps at SS between
the slices' pins), the clock-pin slew (38.4 ps at TT), input setup into the
entry registers, hold out of them, the paths between the top and the slices
in all three modes and the shift paths through the lockup latches held. The
faults are below.

====  =================================================  ========  =====================================================  ===================================
ID    Failing case                                       Severity  Fix                                                    Covered by
====  =================================================  ========  =====================================================  ===================================
H1    ``u_bus_exit.out_valid`` and                       high      the tree stage and the routed stage delay each         the routed stage's check of the
      ``u_exit_reset.sync_n``, which launch                        register on a port path that lies over 12 ps ahead     port registers (fails over 22 ps,
      ``fsw_out_valid``, 36.4 ps ahead of the mean at              of the mean at SS by delay buffers before its clock    ``8_eco_port_registers.rpt``);
      SS on a fresh extraction, where sign-off allows              pin; each tree is balanced within 20 ps (was 40);      run 013 sign-off ``clocks``
      30 ps: the balance evened group means only, and              the routed stage fails when one lies over 22 ps from
      the last spine group's earliest register lay                 the mean, since sign-off's mean read up to 8 ps
      37.7 ps ahead                                                later than the layout's
H2    The entry groups' 20 ps advance at SS shrank to    medium    no advance: the entry groups are balanced to the       run 013 layout and sign-off
      3.5 ps (AXI entry) after routing and reversed at             target like the others; the kit's hold cells carry     ``slack``; ``make hold_classes``
      FF, where the worst hold endpoint of the design              the cut in hold buffers
      (``axi_rdata[29]``, 5.1 ps on a fresh
      extraction) sat in that group
H3    The named core reference register sat 12.8 ps      medium    the reference registers are the ones nearest each      the routed stage's check of the
      after the mean at SS: input hold took 3 ps and               clock's mean in the release 1.2 layout, and the        references (fails over 5 ps,
      output setup 13.5 ps that the specification's                routed stage fails when one lies over 5 ps from it     ``8_eco_port_references.rpt``)
      budgets do not give
H4    Flat timing still counted the ports from the       medium    flat timing counts from the named registers as the     run 013 flat timing;
      flat design's own mean, and the balance set the              top does (specification 9.4), and the balance reads    ``6_cts_trunks.rpt``
      slices' pins plus their views' mean insertion                every group at its SS midpoint
      against the top's late arrivals, which put the
      slices' registers 25 ps (SS) and 29 ps (FF) after
      the top's mean
H5    The routed repair's 8 ps aim left 5.1 ps at FF     medium    the routed repair aims at 12 ps                        run 013 sign-off ``slack`` and the
      on a fresh extraction, which read up to 6.4 ps                                                                      goals on hold at FF (5 ps at least)
      less hold than the layout's own; 230 endpoints
      fell under 8 ps
====  =================================================  ========  =====================================================  ===================================

H1 gave sign-off's limit for the registers on port paths as 30 ps. The
``clocks`` check of runs 013 and 014 holds them within 5% of the period, 50
ps for the core clock in ``func`` and ``bist``, so the two registers at
36.4 ps would have passed it. The fix stands for what it saves: a launch
register ahead of the mean takes as much from its output's hold budget,
and the specification keeps 30 ps as the layout's aim (section 11.1).

The reviewer also saw that in shift mode OpenROAD's timer, run outside
sign-off with sign-off's case values, timed no path to or from a port,
where the layout's timer does. That was not followed further; the
shift-mode port figures are those of sign-off's own runs.


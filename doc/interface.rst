.. ===========================================================================
.. interface.rst  Ports, fields and registers of both levels
.. ===========================================================================

=============================
snowdrift-smp interface
=============================

This document gives what is seen at the ports and registers of ``smp_top``
and of the hardened ``smp_slice``. The behaviour behind the ports is in the
specification. All stream ports use valid/ready: a transfer happens on a
rising ``clk`` edge where valid and ready are both 1, and a sender holds
valid with stable data until that edge. Every port is active high unless its
name ends in ``_n``. Bit 0 is the least significant bit of every field.

1. Clocks, resets and modes
===========================

The design has three clocks, all asynchronous to each other.

==============  ===========  ===========================================
Clock           Period       Domain
==============  ===========  ===========================================
``clk``         1.0 ns       slices, spine, bus stages, BIST
                             (10 ns in scan shift)
``ring_clk``    10 ns        ring stops and ring master
``tck``         40 ns        TAP controller
==============  ===========  ===========================================

The four resets are active low. Each is sampled by a two-flop synchronizer in
every domain and every slice, so that both its assertion and its release act
on a clock edge of that domain. ``trst_n`` is the exception: it clears the TAP
asynchronously, as IEEE 1149.1 requires.

==============  =================  ==========================================  ================
Reset           Clock              Clears                                      Minimum length
==============  =================  ==========================================  ================
``rst_n``       ``clk``            slices (all but bus stages and ring         16 ``clk``
                                   stops), tile arbiter, beat distribution,    cycles
                                   BIST controller, clk side of every
                                   crossing. Also ARESETn of the AXI port.
``fsw_rst_n``   ``clk``            frame-store bus stages only                 4 ``clk`` cycles
``ring_rst_n``  ``ring_clk``       ring master and ring stops                  4 ``ring_clk``
                                                                               cycles
``trst_n``      none (async)       TAP state, instruction and data registers,  10 ns
                                   ring request and response (not the ring
                                   packet)
==============  =================  ==========================================  ================

While a domain is in reset, every valid and ready that it drives is 0, and no
port accepts a transfer. A reset takes effect at the second rising edge of
its domain's clock after it is asserted, and ends at the second rising edge
after it is released; the synchronizer may add one more edge to either. The
first transfer accepted after ``rst_n`` or ``fsw_rst_n`` rises is at the
fourth rising ``clk`` edge after the release (section 6).

``test_mode`` = 1 bypasses every reset synchronizer, so that scan controls
the resets directly from the ports.

2. Slice ports (``smp_slice``)
===============================

The slice is placed eight times. Its ports are listed below, by interface.

=====================  =====  =====  ===============================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ===============================================
``clk``                in     1      core clock
``rst_n``              in     1      core reset
``fsw_rst_n``          in     1      frame-store bus reset
``ring_clk``           in     1      register ring clock
``ring_rst_n``         in     1      register ring reset
``req_valid``          in     1      request valid
``req_ready``          out    1      request ready (registered)
``req_data``           in     96     request (section 4)
``res_valid``          out    1      result valid
``res_ready``          in     1      result ready
``res_data``           out    40     result (section 5)
``tile_ar_valid``      out    1      tile fetch request valid
``tile_ar_ready``      in     1      tile fetch request ready
``tile_ar_addr``       out    40     tile byte address, bits 9:0 zero
``tile_r_valid``       in     1      tile beat valid
``tile_r_ready``       out    1      tile beat ready
``tile_r_data``        in     256    tile beat data
``tile_r_resp``        in     2      AXI response of the beat
``tile_r_last``        in     1      last beat of the burst
``fsw_in_valid``       in     1      frame-store write valid, from the west
``fsw_in_data``        in     288    frame-store write data
``fsw_out_valid``      out    1      frame-store write valid, to the east
``fsw_out_data``       out    288    frame-store write data
``ring_in_valid``      in     1      ring packet valid, from the west
``ring_in_data``       in     56     ring packet (section 7)
``ring_out_valid``     out    1      ring packet valid, to the east
``ring_out_data``      out    56     ring packet
``bist_hold``          in     1      refuse requests and drain
``bist_drained``       out    1      slice is drained (section 8)
``bist_sel``           in     1      banks belong to the BIST engine
``bist_start``         in     1      one-cycle pulse: run one march element
``bist_elem``          in     3      march element code
``bist_busy``          out    1      march element running
``bist_fail``          out    16     sticky per-bank fail flags
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode (reset bypass, clock gates on)
``scan_in``            in     8      scan chain inputs, west
``scan_out``           out    8      scan chain outputs, east
=====================  =====  =====  ===============================================

The tile fetch ports carry no ID, length or size. The top adds them: every
tile fetch is one INCR burst of 32 beats of 32 bytes.

3. Top ports (``smp_top``)
===========================

Channel ``k`` of a packed vector belongs to slice ``k`` (for example
``req_data[96*k+95:96*k]``).

=====================  =====  =====  ===============================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ===============================================
``clk``                in     1      core clock
``rst_n``              in     1      core reset and AXI ARESETn
``fsw_rst_n``          in     1      frame-store bus reset
``ring_clk``           in     1      register ring clock
``ring_rst_n``         in     1      register ring reset
``req_valid``          in     8      request valid, one per slice
``req_ready``          out    8      request ready
``req_data``           in     768    requests, 96 bits per slice
``res_valid``          out    8      result valid
``res_ready``          in     8      result ready
``res_data``           out    320    results, 40 bits per slice
``axi_arvalid``        out    1      AXI4 read address valid
``axi_arready``        in     1      AXI4 read address ready
``axi_araddr``         out    40     byte address, 1 KiB aligned
``axi_arid``           out    3      slice number
``axi_arlen``          out    8      always 31
``axi_arsize``         out    3      always 5 (32 bytes)
``axi_arburst``        out    2      always 1 (INCR)
``axi_rvalid``         in     1      AXI4 read data valid
``axi_rready``         out    1      AXI4 read data ready
``axi_rdata``          in     256    read data
``axi_rid``            in     3      read ID
``axi_rresp``          in     2      read response
``axi_rlast``          in     1      last beat
``fsw_in_valid``       in     1      frame-store write valid, west edge
``fsw_in_data``        in     288    frame-store write data
``fsw_out_valid``      out    1      frame-store write valid, east edge
``fsw_out_data``       out    288    frame-store write data
``ring_in_valid``      in     1      outside ring packet valid, west edge
``ring_in_data``       in     56     outside ring packet
``ring_out_valid``     out    1      outside ring packet valid, east edge
``ring_out_data``      out    56     outside ring packet
``tck``                in     1      JTAG clock
``trst_n``             in     1      JTAG reset
``tms``                in     1      JTAG mode select
``tdi``                in     1      JTAG data in
``tdo``                out    1      JTAG data out, changes on the falling
                                     ``tck`` edge, 0 outside Shift-IR and
                                     Shift-DR
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs
=====================  =====  =====  ===============================================

4. Request format
=================

A request is a sample or a tile load, chosen by bit 95.

==========  ============  ====================================================
Bits        Field         Meaning
==========  ============  ====================================================
95          ``kind``      0 sample, 1 load
94:93       ``slot``      tile slot, 0 to 3
92:72       reserved      ignored
71:64       ``tag``       sample tag, returned with the result
63:48       ``dv``        sample: vertical footprint extent, unsigned 8.8
                          level-0 texels
47:32       ``du``        sample: horizontal footprint extent, unsigned 8.8
31:16       ``v``         sample: vertical coordinate, unsigned 8.8 level-0
                          texels from the tile's top edge
15:0        ``u``         sample: horizontal coordinate, unsigned 8.8 from the
                          tile's left edge
39:0        ``addr``      load: tile byte address; bits 9:0 are ignored
==========  ============  ====================================================

A load uses bits 95:93 and 39:10 only. Coordinates at or beyond the tile's
edge are clamped to the edge texel.

5. Result format
================

Results leave in request order. A load gives no result.

==========  ============  ====================================================
Bits        Field         Meaning
==========  ============  ====================================================
39:32       ``tag``       the request's tag
31:30       ``status``    0 OK, 1 slot never loaded, 2 tile fetch error,
                          3 parity error
29:20       ``c2``        channel 2
19:10       ``c1``        channel 1
9:0         ``c0``        channel 0
==========  ============  ====================================================

Channels are 0 when status is 1 or 2. With status 3 the channels are the
filtered value of the data as read.

6. Frame-store bus
==================

The bus is a pipeline of exactly ten ``clk`` stages from ``fsw_in`` at the
top's west edge to ``fsw_out`` at its east edge: the entry stage, one stage in
each slice and the exit stage. It has no ready. A stage captures data only
on a valid cycle and holds it otherwise. Only ``fsw_rst_n`` clears it; a core
reset leaves it running. ``fsw_in_valid`` must stay 0 until the fourth rising
``clk`` edge after ``fsw_rst_n`` rises; a write presented at that edge or
later arrives at ``fsw_out`` exactly ten cycles later.

7. Register ring
================

The ring carries one 56-bit packet per ``ring_clk`` cycle, with no
back-pressure. Each stop forwards packets that are not its own after one
register.

==========  ============  ====================================================
Bits        Field         Meaning
==========  ============  ====================================================
55          ``resp``      0 request, 1 response
54          ``err``       response: access failed
53          ``write``     1 write, 0 read
52:48       ``block``     outside ring only: block number; ``smp_top``
                          answers to 5'd6 (parameter ``RING_BLOCK``)
47:44       ``stop``      inside ``smp_top``: 0 to 7 a slice, 8 the spine
43:32       ``addr``      register number
31:0        ``data``      write data, or read data in the response
==========  ============  ====================================================

Inside the top, a request packet's ``stop`` field counts down by one at each
slice that passes it on, and a slice takes a request whose ``stop`` is 0. A
slice passes responses on unchanged. Registers are in section 9.

8. BIST handshake
=================

The BIST controller drives these slice ports on ``clk``. ``bist_hold`` makes
the slice refuse requests from the second rising edge after it rises, while
work in flight completes. ``bist_drained`` is
1 when the slice holds no request, queued sample, result or build, and has no
burst outstanding. ``bist_sel`` may rise only while ``bist_drained`` is 1; the
slice switches its bank select only while every macro enable is low. After
``bist_sel`` falls, every slot is marked never loaded.

9. Registers
============

Registers are 32 bits wide and reached over the ring. A slice's registers
live in the ``clk`` domain behind its ring stop. An access to an unmapped
register, a write to a read-only register, or any access to a slice whose
``clk`` domain is in reset is answered with ``err`` = 1 and data 0.

The slice registers are listed below.

=======  ==============  ======  ===============================================
Addr     Name            Access  Meaning
=======  ==============  ======  ===============================================
0x000    ``ID``          RO      32'h534D_5001
0x001    ``CONTROL``     RW      bit 0: parity check enable (reset 1)
0x002    ``STATUS``      RO/W1C  bits 7:0 slot states, two bits a slot (0 EMPTY,
                                 1 BUILDING, 2 READY, 3 FAULT); bit 8 build
                                 running; bit 9 BIST select; bit 10 drained;
                                 bit 11 parity error seen (write 1 to clear)
0x003    ``SAMPLES``     RO      samples completed, wrapping; 0 after a core
                                 reset
0x004    ``BUILDS``      RO      builds completed, wrapping; 0 after a core
                                 reset
0x005    ``STEALS``      RO      cycles a ready sample gave to refill writes;
                                 0 after a core reset
0x008+s  ``SLOT_ADDR``   RO      slot ``s``: tile address bits 39:10 in 29:0,
                                 the address of the slot's last load, from the
                                 cycle in which the load takes effect; 0 after
                                 a core reset
=======  ==============  ======  ===============================================

The spine registers (``stop`` 8) are listed below.

=======  ==============  ======  ===============================================
Addr     Name            Access  Meaning
=======  ==============  ======  ===============================================
0x000    ``ID``          RO      32'h534D_5401
0x001    ``STATUS``      RO/W1C  bit 0: a beat with no burst outstanding was
                                 dropped (write 1 to clear); bit 1 BIST
                                 running; bit 2 BIST done; bit 3 BIST failed
0x002    ``DROPPED``     RO      beats dropped, wrapping; 0 after a core reset
0x010+i  ``BIST_FAIL``   RO      bits 15:0 slice 2i, bits 31:16 slice 2i+1,
                                 one bit a bank
=======  ==============  ======  ===============================================

Bits that the tables do not list read as 0, and writes to them are ignored.

10. TAP
=======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n``
and five ``tck`` cycles with ``tms`` = 1 both reach Test-Logic-Reset, and
``trst_n`` does so at once, with ``tck`` stopped. Capture-IR loads 0001.
Instructions other than those below select BYPASS, since the block has no
boundary cells of its own.

===========  ======  =====  ====================================================
Instruction  Code    DR     Meaning
===========  ======  =====  ====================================================
IDCODE       0001    32     32'h0534_D001; the instruction after reset
RING_ACCESS  0010    57     Update-DR sends bits 55:0 as a request packet on the
                            internal ring when bit 56 was shifted in as 1 and
                            the same scan's Capture-DR read busy as 0 (the
                            packet is taken at the edge that enters Update-DR);
                            Capture-DR loads bit 56 busy and bits 55:0 the last
                            response packet
BIST_ACCESS  0011    8      Update-DR with bit 0 = 1 starts a BIST run;
                            Capture-DR loads bit 0 running, bit 1 done,
                            bit 2 failed, bits 7:3 0
BYPASS       1111    1      bypass
===========  ======  =====  ====================================================

11. Requests that meet
======================

Where two requests can meet on one slot, bank, channel or register, the
outcome is as follows.

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
A sample and a load to the same slot           Request order decides. A sample before the load
                                               reads the old tile, one after it waits until the
                                               build ends and reads the new tile.
A load while a build runs                      The load waits at the head of the queue until the
                                               running build ends; requests behind it wait too.
A sample to a slot that is being built         It waits at the head of the queue; samples to other
                                               slots behind it wait too, in order.
A sample to an EMPTY or FAULT slot             It completes in order with status 1 or 2, channels
                                               0, without reading the banks.
Two slices' bursts on the R channel            Beats of different IDs may interleave in any order
                                               the fabric chooses. Each slice takes its own beats
                                               in order; the order across slices is free.
A beat whose ID has no burst outstanding       It is accepted and dropped, ``STATUS`` bit 0 of the
                                               spine is set and ``DROPPED`` counts it.
A beat with RRESP other than OKAY              The burst completes; the slot becomes FAULT and its
                                               samples complete with status 2 until a new load.
Result back-pressure during a build            The build goes on and ``tile_r_ready`` does not
                                               depend on ``res_ready``; samples stop issuing when
                                               the result credits run out.
A host (outside ring) and a TAP access         One access runs at a time, in arrival order; in the
                                               same ``ring_clk`` cycle the outside ring goes first.
A second outside request while one is pending  Answered with ``err`` = 1 without being run.
A request to a slice stop that holds one       Answered at once with ``err`` = 1.
BIST requested during traffic                  Requests are refused from the second edge after
                                               ``bist_hold`` rises; work in flight, builds and
                                               bursts complete; the march starts once every slice
                                               is drained; afterwards every slot is EMPTY.
A ring access to a slice during BIST           Served; the registers stay reachable.
=============================================  ===================================================

12. Resets alone
================

Each reset can be asserted alone, with the other domains running. Its
effect at the ports is given below; the minimum lengths are in section 1.

===============  ================================================================
Reset            Effect, with the others running
===============  ================================================================
``rst_n``        Every request, sample, result, build and burst is dropped, and
                 every slot becomes EMPTY. ``req_ready``, ``res_valid``,
                 ``tile_ar_valid``, ``tile_r_ready``, ``axi_arvalid`` and
                 ``axi_rready`` are 0 from the edge at which the reset takes
                 effect. The AXI fabric's read side is reset with it and drops
                 its open bursts; a beat that still arrives for a burst that is
                 no longer outstanding is dropped and counted. The bus stages
                 keep running. A ring access to a slice or the spine in the
                 ``clk`` domain is answered with ``err`` = 1; it may or may not
                 have taken effect, and never twice. A BIST run ends.
``fsw_rst_n``    The bus stages clear their valids; writes in the stages are
                 lost and ``fsw_out_valid`` is 0. Nothing else is affected.
``ring_rst_n``   The ring master and stops clear; a pending outside request is
                 lost without a response, and a TAP access in progress ends with
                 ``err`` = 1. ``ring_out_valid`` is 0. A write that had already
                 reached ``clk`` may still take effect; registers keep their
                 contents.
``trst_n``       The TAP goes to Test-Logic-Reset at once, with IDCODE selected,
                 ``tck`` running or not, and may be asserted at any time. An
                 access already taken by the ring master completes with the
                 packet that was shifted in, and its response is discarded. A
                 request that was up when ``trst_n`` came may still be taken,
                 within three ``ring_clk`` cycles, and then also runs whole. A
                 BIST start cut off by ``trst_n`` may or may not start a run,
                 and a run goes on.
===============  ================================================================

After ``trst_n``, a ``RING_ACCESS`` Capture-DR reads bits 55:0 as 0 until a
TAP access completes, and reads busy as 1 while the ring master runs an
access that ``trst_n`` cut off. When ``ring_rst_n`` is asserted as well, a
TAP access taken by the ring master ends as for ``ring_rst_n`` alone, without
a response, and a write that reached ``clk`` may still take effect. A TAP
request raised while the ring master is in reset is answered with ``err`` = 1
after that reset ends.

``trst_n`` is asserted at power-up. It is released with ``tms`` at 1, or at
least half a ``tck`` period before the first rising ``tck`` edge at which
``tms`` counts.

After each reset, the first transfer on a port of its domain is accepted at
the fourth rising edge of that domain's clock after the release: for
``rst_n`` on the request, tile and AXI ports, and for ``fsw_rst_n`` on
``fsw_in``. The ring has no back-pressure, so ``ring_in`` must carry no
packet while ``ring_rst_n`` is asserted and until the fourth rising
``ring_clk`` edge after it rises. The TAP accepts TMS from the first rising
``tck`` edge after ``trst_n`` rises.

.. ===========================================================================
.. specification.rst  snowdrift-smp datasheet
.. ===========================================================================

==============================
snowdrift-smp specification
==============================

snowdrift-smp is the rip-map anisotropic sampler of the broadcast DVE
processor. It serves eight 2160p60 effects channels with one ``smp_slice``
each. A slice holds four 16x16 tiles of 10-bit 4:4:4 pixels as rip-maps in
sixteen single-port SRAM macros and returns one filtered sample per cycle.
The top level ``smp_top`` places eight slices over a spine that fetches tiles
on one 256-bit AXI4 read port and holds the register-ring master, an IEEE
1149.1 TAP and the memory BIST controller. The video input block's 288-bit
frame-store write bus crosses the design west to east. The design is built
on ASAP7 at 1.0 GHz. Ports, fields and registers are in the interface
document.

1. Sample function
==================

1.1 Levels and level pair
-------------------------

Level (h, v) of a tile is a (16 >> h) by (16 >> v) image for h and v from 0
to 4. A sample filters four level images: (h0, v0), (h0+1, v0), (h0, v0+1)
and (h0+1, v0+1). For each axis, the level ``L`` and the scale weight ``w``
(0 to 256) follow from the extent ``e`` (unsigned 8.8) as below.

=========================  =======  ==============================
Extent                     L        w
=========================  =======  ==============================
e < 256 (below 1.0)        0        0
2^(k+8) <= e < 2^(k+9),    k        ((e >> k) - 256), 0 to 255
k = 0 to 3
e >= 4096 (16.0 or more)   3        256
=========================  =======  ==============================

So h0 = L(du), wh = w(du), v0 = L(dv), wv = w(dv). The weight goes to the
coarser level of the pair. Detail out of range is clamped through the weight
and never by repeating a level, so the four images always lie in four
different bank groups.

1.2 Texel coordinates
---------------------

For a level with horizontal index h, the coordinate ``u`` (unsigned 8.8) is
taken to that level and moved by half a texel to texel centres:
``s = (u >> h) - 128`` as a signed number. Then ``x0 = s >>> 8`` and
``fx = s[7:0]``. With ``W = 16 >> h``, the two columns are
``xa = clamp(x0, 0, W-1)`` and ``xb = clamp(x0+1, 0, W-1)``. Rows ``ya``,
``yb`` and ``fy`` follow from ``v`` and the vertical index in the same way.

1.3 Bilinear filter
-------------------

Each of the three channels of each of the four images is filtered alone,
with integer arithmetic and no saturation. ``p(x, y)`` is a channel of a
level pixel.

.. code-block:: text

   top  = p(xa,ya)*256 + (p(xb,ya) - p(xa,ya))*fx        18 bits, 10.8
   bot  = p(xa,yb)*256 + (p(xb,yb) - p(xa,yb))*fx
   b    = top*256 + (bot - top)*fy                        26 bits, 10.16
   B    = (b + 512) >> 10                                 16 bits, 10.6

1.4 Scale blend
---------------

The four filtered values are blended across the horizontal pair and then
across the vertical pair, and rounded to 10 bits.

.. code-block:: text

   S(v)  = B(h0,v)*256 + (B(h0+1,v) - B(h0,v))*wh        for v = v0, v0+1
   S'(v) = (S(v) + 128) >> 8                              16 bits, 10.6
   t     = S'(v0)*256 + (S'(v0+1) - S'(v0))*wv
   c     = (t + 8192) >> 14                               10 bits

``c`` never exceeds 1023. These expressions equal the lerp forms
``a*(256-f) + b*f`` exactly, so either may be built.

2. Rip-map storage
==================

2.1 Banks
---------

A pixel belongs to bank group ``(h mod 2, v mod 2)`` and, inside the group,
to bank ``(x mod 2, y mod 2)`` of its position in its own level image. The
bank number is ``4*g + 2*(y mod 2) + (x mod 2)`` with group number
``g = 2*(v mod 2) + (h mod 2)``.

=====  ======  ===========================  ===================  ============
Bank   Group   Levels                       Macro                Words/tile
=====  ======  ===========================  ===================  ============
0-3    EE      h, v in {0, 2, 4}            ``fakeram_256x64``   61 at most
4-7    OE      h in {1, 3}, v in {0, 2, 4}  ``fakeram7_256x32``  55 at most
8-11   EO      h in {0, 2, 4}, v in {1, 3}  ``fakeram7_256x32``  55 at most
12-15  OO      h, v in {1, 3}               ``fakeram7_256x32``  25 at most
=====  ======  ===========================  ===================  ============

A 2x2 quad of one level reads one pixel from each bank of its group, so a
sample reads each of the 16 banks exactly once. Where a column or row is
clamped, the bank of the missing parity is still read and its word is not
used.

2.2 Storage map
---------------

Every bank gives each slot 64 words: address bits 7:6 are the slot and bits
5:0 the word. A bank's pixels of one tile form a list in this order: levels
by ascending v, then by ascending h, among the group's levels; inside a
level, rows of the bank's row parity by ascending y, and inside a row the
columns of the bank's column parity by ascending x. A pixel's list index is
``n``. In the 32-bit banks the pixel lies in word ``n``. In the EE banks it
lies in word ``n >> 1``, in bits 31:0 when ``n`` is even and bits 63:32 when
it is odd. Two pixels share an EE word by list order and not by level row,
because row packing would need 66 words for the one-pixel-wide levels. The
macros have no write mask, so an EE word is written once, with both pixels.

2.3 Pixel word
--------------

A stored pixel is 32 bits: channel 0 in bits 9:0, channel 1 in 19:10,
channel 2 in 29:20, then even parity bits. Bit 30 makes bits 14:0 and 30
even, and bit 31 makes bits 29:15 and 31 even. A read whose parity fails
gives the sample status 3.

3. Tile build
=============

3.1 Source format
-----------------

A tile is 16 rows of 16 pixels, 1 KiB, fetched as one AXI4 INCR burst of 32
beats of 256 bits. Beat ``k`` holds row ``k >> 1``, columns
``8*(k mod 2)`` to ``8*(k mod 2)+7``, with column ``8*(k mod 2)+j`` in bits
``32j+31:32j``. Each pixel uses bits 29:0 as in section 2.3; its bits 31:30
are ignored.

3.2 Level arithmetic
--------------------

Levels are built as a cascade, each channel alone, with rounding half up.

.. code-block:: text

   L(0,0)        = the tile
   L(0,v)(x,y)   = (L(0,v-1)(x,2y) + L(0,v-1)(x,2y+1) + 1) >> 1      v = 1..4
   L(h,v)(x,y)   = (L(h-1,v)(2x,y) + L(h-1,v)(2x+1,y) + 1) >> 1      h = 1..4

3.3 Builder implementation
--------------------------

The builder works on whole tile rows. Two beat slots hold the halves of one
row, and a complete row moves into the row stage, which holds one full-width
level row L(0,v) (16 pixels). In the cycle in which the row stage writes its
words, it loads the next level row L(0,v+1) as the mean of itself and the
pending row of level v, whenever its row index ``y`` at level v is odd. Four
pending rows of 16 pixels hold the last even row of L(0,0) to L(0,3). Levels
1 and 2 of the row are formed from the row stage, and level 2 (4 pixels)
passes to the narrow stage, which forms levels 3 and 4. No stage has more
than two means in series. Tile row ``r`` thus gives its level rows in the
order below, one a cycle when no lane blocks.

==========================  ===========================================
Level rows                  Condition
==========================  ===========================================
L(h,0) row ``r``            every row
L(h,1) row ``r >> 1``       ``r`` odd
L(h,2) row ``r >> 2``       ``r mod 4 = 3``
L(h,3) row ``r >> 3``       ``r mod 8 = 7``
L(h,4) row 0                ``r = 15``
==========================  ===========================================

Each bank's write queue is a set of one-word lanes, one for each word that a
level row writes to that bank. A word always enters the same lane with its
address, so the queues need no rotating input multiplexer, and the bank takes
the words in any order. The lanes of each bank are listed below.

=============  =====  ============================================  ======
Banks          Group  Lanes                                         Words
=============  =====  ============================================  ======
0, 2           EE     level 0 x4, level 2, level 4                  6
1, 3           EE     level 0 x4, level 2                           5
4 to 7         OE     level 1 x4, level 3                           5
8, 10          EO     level 0 x8, level 2 x2, level 4               11
9, 11          EO     level 0 x8, level 2 x2                        10
12 to 15       OO     level 1 x4, level 3                           5
=============  =====  ============================================  ======

Every queue thus holds at least 5 words, 104 in all. A stage moves only when
every lane that it writes is free. The queue head is the lowest occupied lane,
chosen a cycle ahead, and a write cycle writes and frees it. In the EE banks,
levels 0 and 2 pair pixels ``x`` and ``x+2`` of one row. Level 4 of ``v`` = 0
and 2 is one pixel wide, so its words pair rows ``y`` and ``y+2``, and the
first pixel of each pair waits in one of four pair registers (two levels, two
row parities). The pixel of level (4,4) is written alone as the low half of
word 60 of bank 0, with the high half 0.

The handshake outputs behave as below. All are registers.

=================  ============================================================
Output             Behaviour
=================  ============================================================
``tile_r_ready``   1 when the slot of the next beat is free at the next edge,
                   or when a whole row moves from the slots into an empty row
                   stage at that edge; 0 from the 32nd beat on
``wq_urgent``      1 when, in the cycle before, some bank had every lane
                   occupied or a stage waited for an occupied lane; and from
                   the 32nd beat on while some lane holds a word
``build_done``     one cycle, after the 32nd beat, when the last word has left
                   its lane and both stages are empty
``done_fault``     any beat of the burst had ``tile_r_resp`` other than 0; the
                   data of such a beat is built as usual
=================  ============================================================

A queue counts as full for the rules of section 5 when it has every lane
occupied, or holds a word in a lane that a waiting stage needs. Because the
flag is registered, one more steal can follow the write that freed the lane.
``tile_r_ready`` is low only while both slots hold a row that the row stage
cannot take. That happens while a lane blocks a stage, in the cycle after a
lane has blocked, and while the row stage still forms the higher levels of
the row before. ``tile_r_last`` is not used, because the builder counts the
32 beats itself. A ``start`` while a build runs is ignored.

The figures below were taken with a cycle simulation of the builder alone,
over random tiles with every beat offered back to back.

==========================================  ======  ======  ==========
Scheduler                                   Stolen  Absorb  Start to
                                            cycles  cycles  done
==========================================  ======  ======  ==========
Writes only on ``wq_urgent``, same cycle    83      73      103 to 106
Slice scheduler, a sample always ready      87      76      106 to 109
Writes in every cycle (no samples)          0       64      93 to 96
==========================================  ======  ======  ==========

With a rebuild every 1,024 samples, 87 stolen cycles give 1024 / 1111, or 922
samples per 1,000 cycles against the target of 800. Eight slices that absorb
a tile in 76 cycles hold the shared read channel for 608 of the 1,280 cycles
of one rebuild period.

The builder's timing does not depend on the pixel data, and a sample ready in
every cycle is its slowest case, so these figures are bounds. When every beat
of a burst is offered back to back, the 32nd beat is taken at most 75 cycles
after the first (76 cycles with both ends), and ``tile_r_ready`` is never low
for more than 10 cycles in a row.

The builder synthesizes to about 15,500 cells, 7,800 of them registers: the
lanes take 4,500 bits, the pending rows 1,920, the row stage and the slots
480 each. Every wide register sits behind a clock gate. The slots load while
``tile_r_ready`` is 1 and the slot is the next beat's, which loads nothing
useful when no beat comes but keeps the input port off the gate enable. The
row stage loads when it takes a level row, each pending row in the first
cycle of an even row of its level, the narrow stage when the row stage moves,
and each lane on its write. Every control register takes the synchronous core reset,
so a reset in the middle of a build drops the build and its queued words,
and a new ``start`` is taken in the first cycle after the reset ends.

4. Slot order
=============

Requests of a slice are executed in order, and results leave in order. A
slot is in one of four states.

==========  ==========================================================
State       Meaning
==========  ==========================================================
EMPTY       never loaded since reset or since BIST; the reset state
BUILDING    a tile fetch or build for the slot is running
READY       the slot holds a good tile
FAULT       the last fetch for the slot returned an AXI error
==========  ==========================================================

The rules are these.

- A load takes effect when it reaches the fetch scheduler, so that every
  earlier sample has already read its slot. The slot becomes BUILDING and the
  tile fetch is issued then. A load gives no result.
- One build runs at a time. A load that reaches the scheduler while a build
  runs waits at the head of the queue until that build ends.
- A sample to a BUILDING slot waits at the head of the queue until the build
  ends.
- A sample to an EMPTY slot completes with status 1, and one to a FAULT slot
  with status 2, without reading the banks. Both still leave in order.
- A build ends after the 32nd beat has been taken and every queued word of
  the tile has been written. The slot then becomes READY, or FAULT if any
  beat of the burst had a response other than OKAY.
- A sample and a load to the same slot take effect in request order. A
  sample to one slot and a build of another proceed together.
- During a burst the slice holds ``tile_r_ready`` low only while its write
  queues cannot take the words of the next tile row. It is 0 from the 32nd
  beat of a burst until ``tile_ar_valid`` rises for the next fetch, and may
  be 1 before that fetch's address transfer. It never depends on the
  result port or the result credits, so a stalled result port never blocks
  the shared read channel.

4.1 Model checking
------------------

The slot rules and the shared tile read port are checked with two Murphi
models in ``model/``, which ``make model`` builds and runs with rumur at four
threads. Both models check the properties below. A message or input that a
state does not expect is an error, and each model has cover points for the
collisions it must reach, so a property cannot pass for want of them.

===========  ==================================================================
Property     Check
===========  ==================================================================
Ownership    A READY slot holds only words of its last load. A word is written
             only by the running build of its own slot.
Data         A sample sees the outcome of the last load to its slot before it
             in request order: that tile, status 1 if there is no such load,
             or status 2 if its fetch failed.
Order        Results leave in request order.
Deadlock     From every reachable state, every tile burst can complete, and
             with the result port free every request can complete. The first
             also holds with one result port stalled for good.
===========  ==================================================================

``smp_messages.m`` takes one message at a time: requests, fetches through
the arbiter to the fabric, beats through the top's skid buffer to the
builders, words into the slots, and results. Slice 0 takes samples and loads.
Slice 1 only loads tiles, which is all that the shared port sees of a slice.
The fabric interleaves the beats of both bursts, answers a failing fetch with
an error on any of its beats, and may send a beat whose ID has no burst open.
A core reset reaches each slice, the top and the fabric at its own edge.

``smp_scheduler.m`` steps one slice a cycle at a time: fetch queue, scheduler
with write steals and result credits, slot table, builder with the write
queues of two banks, a sample pipeline and the result buffer. Each beat gives
two words to bank 0, and the last beat also gives one to bank 1, so a queue
can lack room for a beat without being full, and words remain after the last
beat. At these sizes the model also checks that ``tile_r_ready`` is never low
in two cycles in a row during a burst, and that a build ends at most four
cycles after its last beat.

The sizes, state counts and run times are these.

=========================  ====================  ======================
Size                       ``smp_messages.m``    ``smp_scheduler.m``
=========================  ====================  ======================
Slices                     2                     1
Slots                      2                     2
Fetch queue entries        2                     2
Beats per burst            2                     2
Write queue                1 word                2 banks of 3 words
Sample pipeline            none                  2 stages
Result buffer entries      1                     2
Tile addresses             2                     2
States                     5,728,844             115,246
Run time                   about 120 s           about 30 s
=========================  ====================  ======================

These sizes are the smallest at which the requests collide. Two slots let a
sample and the build of another slot proceed together, two queue entries put
a load or a sample behind a load, and two beats leave a build half done.

The models leave out the following.

- The full sizes: 4 slots, 4 to 12 queue entries, 32 beats, 16 banks and the
  20-cycle path. Neither model gives a throughput or a latency.
- In ``smp_messages.m``, the samples and slots of slice 1, the round robin
  (the arbiter may grant any waiting slice, which includes every round-robin
  order), and the tap stages and second skid entry of the beat distribution
  (one skid entry gives the same head-of-line blocking). A run holds at most
  one core reset, because the states after a reset are those of a run
  without one.
- In ``smp_scheduler.m``, the request port and footprint stages (the fetch
  queue's own room is the request ready), the core reset, and everything of
  the pixel data: levels, parity and status 3.
- The ring, BIST and the frame-store bus.

The models needed the decisions below, which the rules above do not fix.

- A write queue is full when it cannot take every word that the next beat
  adds to it. In the models ``tile_r_ready`` is low during a burst exactly
  while some queue is full in this sense, and the scheduler steals cycles on
  the same condition. This one condition stands for two in the design:
  ``tile_r_ready`` follows section 3.3, and the steals follow the registered
  ``wq_urgent`` (section 5.1).
- A sample to an EMPTY or FAULT slot reads no bank, so it may issue in a write
  cycle. It takes a result credit and passes the same pipeline as a sample
  that reads the banks, so it never overtakes one.
- A load reads no bank and takes no result credit. It takes effect in any
  cycle in which no build runs, a write cycle included.
- A slot's state changes at the end of the cycle in which its load takes
  effect or its build ends, and the scheduler sees the change in the next
  cycle. A sample that waits for a build issues at the earliest in the cycle
  after the build ends.
- Sample reads and refill writes reach the banks at the same offset from the
  scheduler, so the banks see them in the scheduler's order.
- A build whose fetch failed still takes every beat and writes its words.
  The slot then becomes FAULT and the words are never read.
- ``tile_r_ready`` depends on the write queues only, never on ``res_ready``
  or on the result credits.
- The top checks a beat's ID when it takes the beat from the read channel. A
  stray beat checked only on leaving the skid buffer could meet a burst for
  its ID granted in the meantime, and reach the slice.
- The fabric drops its open bursts when ``rst_n`` (ARESETn) is asserted, and
  ``rst_n`` lasts until every slice, the top and the fabric are in reset at
  once, which the minimum length of 16 cycles ensures. Dropping beats that
  have no burst open is not enough, because an old beat that arrives after
  the slice's next fetch is granted is taken as a row of the new tile.

Each counterexample below was found by a model, either with a rule read
another way or with a rule left out, and is a bench case.

=========================================  ====================================
Counterexample                             Rule that excludes it, bench run
=========================================  ====================================
A beat adds two words to a queue that      Full means no room for the next
has one free entry, and overflows it.      beat. Slice ``steals`` and
                                           ``backpressure``.
Samples issue every cycle while a queue    Steals on the same condition as
lacks room for the next beat, so           ``tile_r_ready``. Slice
``tile_r_ready`` stays low.                ``steals``.
With no steal at the tile's end, samples   Steal once the last beat has
keep a build from ending.                  arrived. Slice ``steals``.
A build ends with a word still queued,     Build end waits for the queues.
and a sample reads the old word.           Slice ``slots``.
The next load starts after the last beat   One build at a time, to its end.
but before the last write, and leaves the  Slice ``slots``.
first slot BUILDING with no build.
A sample issues to a BUILDING slot.        Samples wait for the build. Slice
                                           ``slots``.
A fault is taken from the last beat only.  Any beat. Slice ``axi_error``, with
                                           the error on the first beat only.
A status 1 or 2 result skips the           Same pipeline. Slice ``slots``.
pipeline and overtakes a result.
A sample issues without a credit and       Credits. Slice ``backpressure``.
overflows the result buffer.
``tile_r_ready`` waits for result space,   Ready from the write queues only.
and a stalled port stops the other         Top ``backpressure``.
slice's burst.
A stray beat reaches an idle slice.        ID check at the port. Top
                                           ``axi_errors``.
The fabric keeps a burst through a core    Fabric reset with ``rst_n``. Top
reset, or the release comes before the     ``reset_core`` and ``resets_min``.
fabric is in reset, and an old beat
meets the slice's new build.
=========================================  ====================================

5. Slice pipeline
=================

The sample path is pipelined for one sample per cycle. The latency from the
request transfer to the result's first cycle of ``res_valid`` is fixed for a
sample that meets no refill write, no wait and no result back-pressure.

=====================  ======  ================================================
Unit                   Cycles  Function
=====================  ======  ================================================
Request port           1       input register, load or sample decode
Footprint unit         4       level pair, weights, level coordinates
Fetch queue            1       ``FETCH_QUEUE_DEPTH`` entries (4, range 4-12)
Fetch scheduler        1       issue, write steals, result credits, slot order
Address generation     1       level, position and slot to bank and word
Bank array             2       macro read and output capture
Swizzle                1       word half select, quad routing, edge clamp
Bilinear filters       4       one per image, three channels
Scale blend            4       across h, then across v, rounding
Result buffer          1       output FIFO, sized to the round trip
=====================  ======  ================================================

The budget above sums to 20 cycles against the limit of 22, and the built
path takes 14 (section 5.1). ``FETCH_QUEUE_DEPTH`` is set to 4, the low end
of its range, because the first synthesis of the slice gave 45,400 cells at
depth 8 against the estimate of 27,000, and each place of the queue costs
about 170 cells. The slice stays well above the estimate at any depth. Nothing after the
scheduler stalls: the scheduler issues a sample only when it holds a credit
for a result buffer entry. The request port and footprint stages hold on a
stall, with registered ready, so that they count as storage and any queue
depth from 4 to 12 sustains one sample per cycle.

A sample waiting in the queue adds its wait to the latency. Under backlog
the latency is the built 14 cycles plus the number of samples ahead of it in
the queue, and the workload run reports that figure beside the limit.

The scheduler issues a sample, or writes the banks for the builder, in each
cycle. It writes whenever no sample is ready to issue. It steals a cycle
from a ready sample only when some write queue is full, or when the tile's
last beat has arrived and queued words remain. A write cycle writes every
bank that has a queued word.

5.1 Sample path implementation
------------------------------

The built sample path takes 14 cycles. For a sample whose request is
transferred at rising edge n, and which meets no wait, no steal and no result
back-pressure, the result's output register is loaded at edge n+14, so
``res_valid`` is 1 from that edge and the result can be taken at edge n+15.
The path is shorter than the budget above because the footprint unit needs
one register stage, the issue decision and the address generation share one
cycle, and the first subtraction of the filter sits in the swizzle stage.
The registers that a sample passes are listed below.

=======  ===========================  ==============================================
Edge     Register                     Work in the cycle before it
=======  ===========================  ==============================================
n        request                      transfer
n+1      footprint                    level and weight of each axis, coordinates
                                      shifted to the finer level of each pair
n+2      queue head                   texel pairs and fractions of the four
                                      levels, ordered by level parity
n+3      bank read, filter controls   issue decision, word address and pixel half
                                      of every bank
n+4      macro output                 read of all 16 banks
n+5      bank capture                 pixel half select, parity check
n+6      swizzle                      row bases, horizontal steps, parity status
n+7      filter 1                     horizontal products
n+8      filter 2                     rows, vertical step
n+9      filter 3                     vertical product
n+10     blend 1                      filter outputs, horizontal steps
n+11     blend 2                      horizontal products
n+12     blend 3                      horizontal sums, vertical step
n+13     blend 4                      vertical product
n+14     result output                final sum, rounding, status
=======  ===========================  ==============================================

Every product stands alone in its stage, between registers, and its sum is
formed in the next stage. All multipliers take an 8-bit weight (11 x 8 and
19 x 8 bits in the filter, 17 x 8 in the blend). A weight of 256 is taken by
switching the base to the other operand with a zero product. Under backlog the
latency is 14 cycles plus the cycles that the sample waits at the queue head.

The swizzle does not reorder pixels. The two columns and two rows of each bank
group reach the filter in bank parity order, and the weights are turned
instead. A pair whose first texel has odd parity takes the weight 256 - f, and
a clamped pair takes 0 (first texel even) or 256 (odd). Because
a*(256-f) + b*f = b*256 + (a-b)*(256-f), the results equal section 1.3
exactly. The scale weights are turned the same way, to the odd level of each
pair, because the odd level always lies in a fixed bank group. The banks of a
clamped-away parity are still read. Where a column is clamped away the row
steps are forced to 0, and where a row is clamped away its base and step are
forced to 0, so that a word that was never written gives no unknown value in
a four-state simulation.

``FETCH_QUEUE_DEPTH`` counts the places of the queue, including the
registered head. The queue's full flag is a register. While it is set, the
request register and the footprint register hold their contents. ``req_ready``
is the AND of a registered term (no BIST select and no ``bist_hold`` at the
edge before), the inverse of the full flag and the synchronized core reset,
so it is 0 from the first edge after ``bist_hold`` rises until the first edge
after it falls. A queue that was full refills one
cycle after its first pop and then runs at one sample per cycle, at any depth
from 4 to 12.

The scheduler decides from the queue head in one cycle, by the rules below.

- A load starts when no slot is BUILDING, the builder is idle and no start is
  pending. ``start`` is a register pulse, and the slot is BUILDING from the
  next cycle.
- A sample to a READY slot issues a read of all 16 banks when a result credit
  is free and ``wq_urgent`` is 0.
- A sample to an EMPTY or FAULT slot issues without reading the banks when a
  credit is free. It passes the same stages, so it keeps its place in the
  result order, and its channels are forced to 0.
- A sample to a BUILDING slot, and a load while a build runs, wait at the
  head.

The read address of a sample is registered at the banks, so a read holds the
macro inputs in the cycle after its issue. Every other cycle is a write cycle
if some write queue has a word. The banks then take the queue heads straight
from the builder, with the parity bits added on the way, and the builder pops
them at the end of that cycle. A cycle without a read issue (no ready sample,
a wait, a load, a sample to an EMPTY or FAULT slot, or a steal) thus becomes a
write cycle one cycle later. While ``wq_urgent`` is 1, a ready sample is held
at the head, and each such cycle counts in ``STEALS``. The urgent flag is the
builder's register and drops one cycle after the write that cleared it, so
one steal more than needed can follow at the end of each urgent period. That
costs one sample cycle, and its write cycle takes whatever words are queued by
then.

The scheduler holds 14 result credits, one for each place of the result
buffer (its output register and 13 entries). A credit is taken in the cycle of
the issue decision and returned one cycle after the result's transfer, so a
sample holds it for 14 cycles when ``res_ready`` stays 1. The buffer therefore
never fills, and nothing behind the scheduler stalls.

A read whose parity fails sets status 3 only for pixels that the filter uses,
only while ``CONTROL`` bit 0 is 1, and only for a sample that would otherwise
have status 0. Such a sample sets ``STATUS`` bit 11 once.

The bank array's BIST select is a register. It follows ``bist_sel`` at the
first edge at which no macro enable is high on either side and no read is
being issued, normally the edge after ``bist_sel`` changes. While ``bist_sel``
is 1 every slot is held EMPTY, so every slot is EMPTY after it falls, and the
BIST fail flags are cleared in its first cycle. ``bist_drained`` is a register.
It is 1 when the request and footprint registers and the queue are empty, all
14 credits are back (so no sample is in the pipeline or the result buffer), no
slot is BUILDING and the builder is idle with no start pending.

The wide registers of the path sit behind clock gates whose enables come from
registers of the stage before: the request register (enabled by the transfer),
the footprint register, the queue entries and head, the bank read and capture
registers, the filter controls, the swizzle, filter and blend stages, the
result buffer and the slots' tile addresses. With no requests none of these
clocks runs. A macro is enabled only for the read of an issued sample and for
the write of a valid queue head. ``req_ready``, ``res_valid``,
``tile_ar_valid``, ``tile_r_ready`` and ``fsw_out_valid`` are ANDed with their
domain's synchronized reset, so they are 0 while the domain is in reset.


6. Top level
============

The top's own logic forms a spine under the row of slices. It holds the
tile fetch arbiter, the beat distribution, the entry and exit stages of the
frame-store bus, the register ring master with the spine registers, the TAP
and the BIST controller. The first synthesis at the slow corner, with the
slices as black boxes, gave about 12,200 cells of the top's own, 6,670 of
them registers. The beat distribution holds 4,800 of those registers.
Core-clock signals that run along the spine are registered at every slice
tap, one tap pitch (about 132 um) apart. Only the fetch requests run further,
from their tap registers to the arbiter at the middle of the spine.

6.1 Tile fetch arbiter
----------------------

Each slice's fetch request is registered at its tap. ``tile_ar_ready`` is a
register. It rises for one cycle in the cycle after ``tile_ar_valid`` is
first seen high, provided that the slice has no request waiting and no burst
outstanding, so the transfer always happens at the second edge after the
slice raises ``tile_ar_valid``. Because ready waits for valid, a slice must
not wait for ready before it raises valid.

The arbiter grants one waiting request at a time by round robin. The waiting
slice with the lowest number above the last slice granted wins. If there is
none, the waiting slice with the lowest number wins, so after reset slice 0
has the first turn. The winner is registered and its address is loaded into
the address channel register in the next cycle, where ``axi_arvalid`` holds
it until ``axi_arready``. A grant is made only while that register is empty,
so the channel carries at most one burst every third cycle. With the channel
free, ``axi_arvalid`` rises two cycles after the slice's transfer.

Every burst has the fields below.

===============  ========================================
Field            Value
===============  ========================================
``axi_arid``     slice number
``axi_araddr``   ``tile_ar_addr`` with bits 9:0 zero
``axi_arlen``    31
``axi_arsize``   5 (32 bytes)
``axi_arburst``  1 (INCR)
===============  ========================================

A burst is outstanding from the edge after its address transfer until its
last beat is accepted at the read port, and only then are beats with its ID
admitted. A slice's next request is not accepted from its grant until that
last beat, so a slice has at most one burst in flight.

6.2 Beat distribution
---------------------

The read data channel enters a two-entry skid buffer at the port.
``axi_rready`` is a register, set while the buffer has room for a beat at the
next edge whatever leaves it, so a beat is never lost when the spine stalls.
A beat whose ``axi_rid`` has no burst outstanding is accepted and dropped. It
sets bit 0 of the spine ``STATUS`` register and increments ``DROPPED``, both
visible two cycles later.

From the buffer, beats for slices 0 to 3 travel west through the taps of
slices 3, 2, 1 and 0, and beats for slices 4 to 7 travel east through the
taps of slices 4, 5, 6 and 7. Each tap has a two-entry stage with a
registered ready. The head beat of a stage goes to its slice (``tile_r_valid``
high) when it belongs to that slice, and on to the next tap otherwise. The
channel sustains one beat per cycle into any slice that keeps ``tile_r_ready``
high. Beats of one slice stay in their order, and beats of different slices
keep the order of the port within a branch.

A slice that holds ``tile_r_ready`` low stops only its own stage and, one tap
a cycle, the stages between it and the port in its branch. The port buffer
stops once its head beat is for that branch, and ``axi_rready`` falls when the
buffer is full. Beats that have passed the stalled tap and beats already in
the other branch keep moving. A branch holds at most eight beats in its
stages and the port buffer two more. As the architecture states, a slice that
is absorbing a tile can in this way hold the read channel for every slice.

The latency of a beat without stalls is given below, from the edge at which
the port accepts it to the edge at which the slice takes it. ``tile_r_valid``
rises one cycle before that edge.

========================  ======
Slice                     Cycles
========================  ======
3 and 4                   2
2 and 5                   3
1 and 6                   4
0 and 7                   5
========================  ======

6.3 Frame-store bus
-------------------

The entry stage at the west end and the exit stage at the east end are bus
stages like the slices' own. Each takes ``fsw_rst_n`` through its own
synchronizer. With one stage in each slice the bus takes exactly 10 cycles
from ``fsw_in`` to ``fsw_out``. ``fsw_out_valid`` is also gated by the exit
stage's synchronizer output, so that it is 0 from the edge at which the reset
takes effect.

6.4 Register ring master
------------------------

The ring master runs on ``ring_clk`` and is the top's one stop on the
outside ring. A request packet (``resp`` = 0) whose ``block`` is
``RING_BLOCK`` is taken off the ring. Every other packet, responses included,
is passed from ``ring_in`` to ``ring_out`` after one register. Only one
outside request is pending at a time, from its arrival until its response has
left. A second request for the block that arrives meanwhile is answered at
once, in its own slot, with ``err`` = 1 and data 0. The pending response
leaves in the first cycle in which no packet arrives at ``ring_in``, because
the ring has no back-pressure. Every response repeats the request's
``write``, ``block``, ``stop`` and ``addr`` fields with ``resp`` = 1, its
``err`` and its data.

Outside requests and TAP requests (section 6.5) are served one at a time in
their order of arrival. When both arrive in the same ``ring_clk`` cycle the
outside request goes first. The master sends the packet, with ``resp`` and
``err`` cleared, into slice 0's ``ring_in`` and waits for it to come back
from slice 7's ``ring_out``. The outcome follows from what comes back.

=============================================  ==================================
Packet back from slice 7                       Outcome
=============================================  ==================================
a response                                     its ``err`` and data
a request with ``stop`` 0 (sent as stop 8)     access to the spine registers
a request with another ``stop`` (sent as 9+)   ``err`` = 1, data 0
=============================================  ==================================

The spine registers (interface section 9) live in ``clk``. An access reaches
them through a four-phase handshake from ``ring_clk``. The clk side takes the
access only after it has seen the request line low since its reset ended, and
answers a request that was already up with ``err`` = 1 without running it. The
ring side sees the core reset through a synchronizer and answers with
``err`` = 1 at once while it lasts, and also when it starts during the
handshake. An access that ends with ``err`` after a reset may or may not
have taken effect. The spine registers answer writes and errors with data
0. A write of ``STATUS`` clears bit 0 when data bit 0 is 1, and ignores the
other bits. ``BIST_FAIL`` is 0 after a core reset.

6.5 TAP
-------

Every register of the TAP but its synchronizers and the ring packet,
including its side of both handshakes, is reset asynchronously by
``trst_n``, so that ``trst_n`` with ``tck`` stopped reaches
Test-Logic-Reset with ``IDCODE`` selected. The ring packet has no reset. It
is loaded at the ``tck`` edge that enters Update-DR of a scan that will send,
one edge before ``ring_req`` rises, and holds until the next such scan. So a
TAP reset never changes a packet that the ring master may still take, even
one that races the edge raising the request. ``tdo`` is a register clocked on the
falling edge of ``tck``. Update-IR and Update-DR act at the rising edge that
leaves the update state. The TAP is not on a scan chain.

A ``RING_ACCESS`` scan whose own Capture-DR read busy as 0 sends its packet at
Update-DR. A scan that read busy as 1 sends nothing, even if the access ends
while it shifts, and its packet must be scanned again. Busy is 1 from the
update that sends a packet until the response is held in the TAP and the ring
master has closed the handshake. So a debugger polls with scans that carry the
next packet (or a harmless read), and the scan that reads busy as 0 returns
the response of the previous access and sends its own packet. The response is
the last response packet, with ``resp`` = 1. A TAP access's response, as an
outside one, repeats the request's ``write``, ``block``, ``stop`` and
``addr`` fields.

A ``BIST_ACCESS`` update with bit 0 = 1 starts a run through a four-phase
handshake to ``clk``, unless a run is in progress, in which case it is
ignored. Its Capture-DR reads the controller's ``running``, ``done`` and
``failed`` bits through synchronizers. The controller changes those bits one
at a time, at least a cycle apart, so that any capture gives a state that
really occurred. In particular ``failed`` is valid whenever ``done`` reads 1.

6.6 BIST controller
-------------------

The controller runs on ``clk`` and reaches the slices through a stage at each
tap. Commands travel east one tap a cycle, so slice ``k`` sees a command
``k``\ +1 cycles after it is issued. ``bist_drained`` and ``bist_busy`` come
back west as a running AND and OR, one tap a cycle. After each command the
controller ignores them for 31 cycles, which covers the round trip to slice 7
(17 cycles) and 14 cycles for the slice to respond. A run takes the steps
below.

====  ===========================================================================
Step  Action
====  ===========================================================================
1     set ``running``, clear ``done`` and then ``failed``, raise ``bist_hold``
2     wait until every slice is drained, raise ``bist_sel``, wait 31 cycles
3     for elements 0 to 5: pulse ``bist_start`` with ``bist_elem``, wait until no
      slice is busy
4     collect the 16 fail flags of each slice, set ``failed`` if any is 1
5     set ``done``, drop ``bist_sel``, wait 31 cycles
6     drop ``bist_hold`` and clear ``running``
====  ===========================================================================

The wait for drained has no time limit, so a slice whose results are not
taken keeps the run in step 2. The fail flags come back through a 16-bit
chain of the tap stages. Each stage loads its slice's flags one cycle after
its west neighbour, so the words reach the controller every second cycle,
slice 0 first. Slice ``k``'s flags are then bits ``16k+15:16k`` of the four
``BIST_FAIL`` registers.

A core reset during a run ends it. The controller, the tap stages and the
slices return to idle, and ``running``, ``done``, ``failed`` and ``BIST_FAIL``
read 0. A start that was pending in the handshake is acknowledged without a
run. A TAP reset during a run does not stop it, and its results can be read
after it ends.

6.7 Resets
----------

The top takes ``rst_n``, ``ring_rst_n`` and ``fsw_rst_n`` through its own
synchronizers and passes the raw resets to the slices, which synchronize
their own. ``axi_arvalid`` and ``axi_rready`` are gated by a second ``rst_n``
synchronizer that drives nothing else, so that they fall at the edge at which
the reset takes effect without waiting for the spine's reset tree. A reset of
one domain alone has the effects below.

================  ===============================================================
Reset alone       Effect at the top
================  ===============================================================
``rst_n``         Arbiter, beat distribution, BIST controller and spine registers
                  clear. Waiting requests and outstanding bursts are forgotten,
                  so later beats of an old burst are dropped and counted. Ring
                  accesses to the spine answer ``err`` = 1.
``ring_rst_n``    The ring master clears. The pending outside request is lost
                  without a response. A TAP access in progress is answered with
                  ``err`` = 1 after the reset. A spine access that had reached
                  ``clk`` may still take effect.
``trst_n``        The TAP clears, but for the ring packet. An access already
                  taken by the ring master completes with the packet shifted
                  in, and its response is discarded. A BIST run goes on.
``fsw_rst_n``     The bus entry and exit stages clear (with the slices' stages).
================  ===============================================================

After a TAP reset the TAP sends no packet while the ring master shows an
access in progress. The ring master can still take a request that was up when
the TAP reset came, but only within three ``ring_clk`` cycles, so its busy
flag reaches the TAP before the first Capture-DR that can follow the reset,
which is at least 12 ``tck`` edges later. The access then runs with the
packet that was shifted in. The TAP's response register takes a response
only while its own request is up, so a cut-off access's late acknowledge
loads nothing.

6.8 Clock gating and scan
-------------------------

The wide registers of the top hold their data behind clock gates. Their
enables come from registers, except on ``ring_clk``, where the outside ring's
valid opens the pass-through and request registers. The beat stages' entries open only to take a
beat, and the port buffer's free entry opens in every cycle in which some
burst is outstanding, so that the enable does not wait for the late
``axi_rvalid``. The other gated registers are the request and address
registers of the arbiter, the fail flag chain (open while ``bist_sel`` is
high at its tap), the fail flag store, ``DROPPED``, the spine handshake's
registers and the ring master's packet registers. The gates take
``test_mode`` or ``scan_en`` as their test enable.

Scan chain ``k`` runs from ``scan_in[k]`` through slices 0 to 7 to
``scan_out[k]`` in the RTL. The spine's own registers are stitched in front
of the slices at layout.


7. Slice control
================

Each slice has a stop on the register ring, which runs on ``ring_clk``, and
its registers and BIST engine, which run on ``clk``.

7.1 Ring stop and slice registers
---------------------------------

A packet that arrives at ``ring_in`` leaves at ``ring_out`` after one
``ring_clk`` register, with two exceptions. A request whose ``stop`` is 0 is
taken off the ring, and any other request leaves with ``stop`` decreased by
one. Responses pass unchanged. The stop holds the taken request until its
response has left. The response replaces the request in the first cycle in
which no packet arrives, and repeats its ``write``, ``block``, ``stop`` (0)
and ``addr`` fields with ``resp`` = 1, its ``err`` and its data. A request
with ``stop`` 0 that arrives while one is held is answered at once, in its own
slot, with ``err`` = 1 and data 0. On a free ring, and with ``clk`` at its
1.0 ns period, the response leaves 8 ``ring_clk`` cycles after the edge that
took the request.

The registers are reached from the stop through a four-phase handshake. The
request fields stay in the stop's held packet while ``req`` is high, and the
read data and ``err`` stay in ``clk`` registers while ``ack`` is high. The
ring side passes through the states below.

=======  ================================================  =========================
State    Action                                            Core seen in reset
=======  ================================================  =========================
START    raise ``req`` once ``ack`` is seen low            answer ``err`` at once
WAIT     on ``ack``, take ``err`` and data, drop ``req``   drop ``req``, ``err``
CLOSE    wait until ``ack`` is seen low                    ``err``
DONE     send the response in the next free slot           no effect
=======  ================================================  =========================

The ring side watches the slice's synchronized core reset through a
synchronizer of its own. Whenever it sees the reset before the handshake has
closed, the access ends with ``err`` = 1 and data 0, because the data may
have changed while it was sampled. The clk side takes a request only after it
has seen ``req`` low since its reset ended, so a request that was already up
is never run. Such a request is answered with ``err`` = 1 without being run,
which keeps the ring side from waiting even after a core reset too short for
it to see. Nothing is answered during the reset itself. An access thus runs
at most once. When it ends with ``err`` around a core reset it may or may not
have taken effect, before or after that reset. The ring side sees the reset
and its release two to three ``ring_clk`` cycles late, so an access that
arrives in that time after the release can still be answered with ``err``.
A ring reset alone loses the held request without a response. A write that
had already reached ``clk`` may still take effect, and the registers keep
their contents.

The registers implement the interface's map with the details below.

=================  ===========================================================
Register           Detail
=================  ===========================================================
``CONTROL``        write bits other than bit 0 are ignored, and read as 0
``STATUS``         bits 7:0, 8, 9 and 10 are sampled when the access runs;
                   a write is accepted and acts only through bit 11
``STATUS`` bit 11  set two ``clk`` cycles after a parity error pulse; a set
                   and a clear in the same cycle leave it set
counters           ``SAMPLES``, ``BUILDS`` and ``STEALS`` count result
                   transfers, build ends and stolen cycles, at most one a
                   cycle each, two ``clk`` cycles after the event pulse
any                writes, refusals and errors answer with data 0
=================  ===========================================================

7.2 BIST engine
---------------

The engine runs one March C- element on all 16 banks in parallel, over
addresses 0 to 255, when ``bist_start`` pulses. It takes ``bist_elem`` with
the pulse and ignores a start while it is busy. Codes 6 and 7 run as element
5.

=======  =====  ==========  =====================
Element  Order  Operations  ``bist_busy`` cycles
=======  =====  ==========  =====================
0        up     w0          256
1        up     r0, w1      512
2        up     r1, w0      512
3        down   r0, w1      512
4        down   r1, w0      512
5        up     r0          257
=======  =====  ==========  =====================

Each address takes one cycle for the read and one for the write. The bank
pins come straight from the engine's registers, and a write sets every bit of
the word, parity positions included, to the element's value. The raw read
word (64 bits in banks 0 to 3, 32 bits in the others) is compared with all
zeros or all ones at the edge after the read, and a mismatch sets the bank's
flag in ``bist_fail``. That compare takes the macro output straight into the
flags, so it has the whole cycle. ``bist_busy`` is high from the cycle after
the start pulse until the flags hold the element's last compare, and is 0
while the engine is in reset. The flags are sticky. They clear on a core
reset and on ``bist_clear``, which the slice raises for the first cycle of
``bist_sel``.

8. Slice floorplan
==================

The slice core is one macro row wide. Its two rows of eight banks stand flush
with the north and south core edges, and the standard cells fill the central
band between them and the mouths of the pin channels. The figures in this
section are those of the first placed slice. The height followed the
synthesized cell area up to RTL freeze. There the outline was frozen at
120.042 x 260.280 um (31,245 um2), a limit of the specification, and the
floorplan now keeps that height and only reports the one that the cells
would give.

8.1 Core size
-------------

The free core area, outside the banks and the closed part of the pin
channels, is 2.8 times the synthesized standard-cell area. Scan flops add
about 25% to each flop, and placement, the clock tree, repair and hold
buffers add 8 to 24%, so that the placed and routed cells come to about 50%
of the free area. The core height is then the sum of the three areas over
the core width, in whole rows. The derivation for the first placed slice is
given below.

==============================================  ===============
Quantity                                        Value
==============================================  ===============
Macro row width (2 x 16.72 + 6 x 8.36 + 4 x 8)  115.60 um
Core width (2,141 sites of 0.054 um)            115.614 um
Synthesized standard-cell area                  7,318 um2
Free core area (2.8 times)                      20,490 um2
Bank area (4 x 702.2 + 12 x 351.1)              7,022 um2
Closed channel area (8 x 8 um x 32 um)          2,048 um2
Core height (947 rows of 0.27 um)               255.69 um
Core margin, x and y                            2.214 um, 2.16 um
Die                                             120.04 x 260.01 um
==============================================  ===============

The core corner lies on a multiple of 2.16 um, eight rows and 45 M4 tracks,
so that the banks' M4 pins meet their tracks. Utilization is the area of the
placed standard cells, taps excluded, over the free core area: 35.7% at
synthesis and 42.3% after placement with scan and repair.

8.2 Macro rows
--------------

Each column of the rows holds the four banks of one group, in the order EE,
OE, EO and OO from west to east, so that the pairs that the horizontal blend
joins (EE with OE, EO with OO) stand side by side. The north row holds the
banks of even row parity and the south row those of odd row parity, so that
a quad's upper pixels come from the north, its lower pixels from the south,
and the group's filter lies between them. In each pair the bank of even
column parity is mirrored (MY) and stands west of an 8 um pin channel, and
the bank of odd column parity (R0) stands east of it, so that both pin edges
face the channel. The pairs abut back to back. The banks are placed as
follows (x of the west edge of the pair).

=====  =======  ==============  ==============  =========
Group  x (um)   North (MY, R0)  South (MY, R0)  Macro
=====  =======  ==============  ==============  =========
EE       2.214  0, 1            2, 3            256x64
OE      43.654  4, 5            6, 7            256x32
EO      68.374  8, 9            10, 11          256x32
OO      93.094  12, 13          14, 15          256x32
=====  =======  ==============  ==============  =========

The banks are found by query, as every instance of a fakeram master, and
placed by the bank number that ends their instance name. A missing or
repeated bank stops the floorplan. Their corners lie on the manufacturing
grid, and in y on the 48 nm grid of their M4 pins. The south row stands on
the core edge, and the north row's top edge lies within 48 nm of it.

8.3 Keep-outs
-------------

Rows are cut 1.0 um around every bank. Each pin channel is closed by a hard
placement blockage, with its rows removed, except for a mouth 10 um deep
(rounded to whole rows) where it opens on the central band. The mouths hold
the banks' capture registers and the hold buffers of their inputs. Taps
stand at both ends of every row and every 50 um along it, staggered by 25 um
from one row to the next.

8.4 Pins
--------

Signals are routed on M2 to M6 and the clock on M4 to M6. M1 is used inside
cells only. Pins are placed by name, along one edge per interface, as
listed below. The west and east pins of the bus, the ring and the chains
share their heights, so that neighbouring slices join with straight wires.

=====================  ======  =====  ===========================================
Interface              Edge    Layer  Place
=====================  ======  =====  ===========================================
Requests, results      north   M5     centred, 0.384 um pitch
Test, tile port,       south   M5     centred, 0.288 um pitch: BIST and test
clocks, resets                        controls, ``tile_ar_*``, clocks and
                                      resets, then ``tile_r_*``, west to east
Frame-store bus        west,   M6     over the north row from 2 um above the
                       east           band, 0.128 um pitch
Register ring          west,   M6     over the south row from 4 um above the
                       east           core edge, 0.256 um pitch
Scan chains            west,   M4     each chain at the middle of its eighth
                       east           of the band
=====================  ======  =====  ===========================================

The bus and the ring cross over the macro rows, which block M1 to M4 only,
so that the central band keeps its tracks for the read data.

8.5 Power grid
--------------

The grid is listed below. The M6 straps are the block's supply pins for the
top level. Over each bank the M5 straps drop onto its M4 supply rails.

=======================  ========  ========  ==========
Layer                    Width     Pitch     Direction
=======================  ========  ========  ==========
M1, M2 rails             0.018 um  0.54 um   rows
M5 straps                0.12 um   5.4 um    vertical
M6 straps (block pins)   0.288 um  5.4 um    horizontal
=======================  ========  ========  ==========

8.6 Scan
--------

After the floorplan every DFFHQN flop is replaced by the SDFH of the same
drive and threshold. SDFH has only an inverted output, so each chain inverts
at every flop. After a first placement the flops on ``clk`` are cut into
eight chains of equal length by height, and each chain runs from its
``scan_in`` pin west to east in 6 um columns, up and down in turn. The flops
on ``ring_clk`` lead the chain nearest to them, behind a lockup latch (DLLx1)
on ``ring_clk``. Each chain ends in a DLLx1 lockup latch on ``clk``, which
drives ``scan_out``. A synchronizer's first stage is always followed by its
own second stage, so no chain ends on it. ``scan_en`` drives a buffer tree
whose leaves serve at most 24 flops each. The order of every chain, and
whether each flop receives its ``scan_in`` data inverted, is written to
``4_scan_chains.tsv`` in the build folder.

8.7 Layout checks
-----------------

The flow stops on any of the faults below, each in the stage that first sees
it.

===============  ==========================================================
Stage            Fault
===============  ==========================================================
Every stage      A constraint whose names match nothing
Floorplan,       A bank that overlaps another, lies off its grid or outside
placement        the core, or is not fixed
Power grid       A bank supply pin on no net, or a grid not joined to its
                 pins
Scan             A flop without a scan twin
Placement        A supply pin of any cell on no net, an untimed or
                 unclocked endpoint, or a loop
===============  ==========================================================


9. Constraints and port budgets
===============================

Each level has one constraint file for each of its three modes, in
``sdc/``. The files are arranged by clock and then by interface, and give
times in ps and capacitances in fF. Every clock has 30 ps of setup and
10 ps of hold uncertainty, and every cell and net is derated by 5% early
and late. The bank macros have a typical view only and take 10% on their
cells. Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.

9.1 Modes
---------

The modes differ in the core clock and in the values held by case analysis,
as below.

======  ==========  ===========  =============  ===============================
Mode    ``clk``     ``scan_en``  ``test_mode``  BIST select
======  ==========  ===========  =============  ===============================
func    1.0 ns      0            0              0
shift   10 ns       1            1              0
bist    1.0 ns      0            0              1 in the slice, free at the top
======  ==========  ===========  =============  ===============================

In the slice the BIST select is held at the output of the bank array's
select register, so that the path from the ``bist_sel`` pin into that
register is timed in every mode. The top holds the slices' ``bist_sel``
pins low in func and shift, and leaves them free in bist so that the
controller's path to the slices is timed there.

Synthesis and layout read the func file of each level with ``scan_en`` and
the BIST select free, and with ``test_mode`` low. The shift paths then get
their hold repair, and the BIST paths their setup repair, at the 1.0 ns
clock. Layout times the paths from ``scan_en`` itself over ten core
periods, the shift period, because it changes only while the clocks stop or
shift at 100 MHz. The sign-off command holds the values of the table in each
mode.

9.2 Port budgets
----------------

A port budget is the share of the period spent outside the level, counted
from the mean clock arrival at the level's registers. Every minimum budget
is 0 ps. The top's budgets are the specification's limits. At the top they
count from a named register's clock pin for each clock, once the tree is
built, rather than from whichever pin lies nearest the mean. The nearest
pin moved between releases 1.0 and 1.1 with no path changed, and took the
worst port figures 2 ps with it. A net rerouted by the release 1.1 change
coupled to two trunk nets and made 28,000 registers later by 0.02 to
0.04 ps, which moved the mean by 0.005 ps, and some 100 registers lay
nearer the mean than that. Each named register was among the nearest to
its clock's mean arrival when the release 1.2 tree was laid, and lies
within 1.5 ps of it at SS and FF in that layout. The routed repair stage
fails when one lies more than 5 ps from the mean.

=============  ==========================================================
Clock          Reference register
=============  ==========================================================
``clk``        ``u_bist_ctrl.g_stage[4].u_stage.fail_data_out[6]``
``ring_clk``   ``u_ring_master.pass_data_q[46]``
``tck``        ``u_tap.response_q[48]``
=============  ==========================================================

A slice's budget is the top's budget plus the top's wire and buffer delay to the slice pin,
plus 30 ps of margin for the clock skew between the levels. The top's delays
are estimated at the slow corner with the 5% derate from these figures:

=====================================  ===========
Element                                Delay
=====================================  ===========
Port buffer with 20 um of wire         35 ps
Register clock to output               50 ps
Repeated M7 wire                       0.47 ns/mm
=====================================  ===========

The derived slice budgets for func and bist of the ports that face the top
are listed below, with the top's share of each path.

=================  ============================  ============  =======  ========
Interface          Far end at the top            Top's share   Input    Output
=================  ============================  ============  =======  ========
``req_*``          top port, 400 ps outside      450 ps        480 ps   480 ps
``res_*``          top port, 450 ps outside      500 ps        530 ps   530 ps
``tile_*``         spine register, up to 450 um  320 ps        350 ps   350 ps
``bist_*``         BIST stage at the slice tap   320 ps        350 ps   350 ps
``scan_en``        top port, up to 1 mm          570 ps        600 ps
=================  ============================  ============  =======  ========

The ports that run from slice to slice have the budgets below.

=================  ============  =======  ========
Interface          Clock         Input    Output
=================  ============  =======  ========
``fsw_*``          ``clk``       500 ps   500 ps
``scan_in/out``    ``clk``       700 ps   300 ps
``ring_*``         ``ring_clk``  5.0 ns   5.0 ns
=================  ============  =======  ========

The frame-store bus, the ring and the scan chains run from slice to slice
across a channel that holds no cells, so their two ends share one period
(input plus output budget equals the period). The hop then meets timing
flat whenever each slice meets its own budgets, because the 30 ps of
uncertainty covers the 12 um of channel wire (about 1 ps) and the skew
between neighbouring slices. The end stages of the bus at the top take
about 80 ps of their share. A chain leaves the slice through a lockup latch
that opens on the falling edge, so ``scan_out`` allows 500 ps plus the latch
and its wire (170 ps at most) before the 300 ps budget.

The minimum budget of 0 ps on ``scan_in``, ``fsw_in_*`` and ``ring_in_*``
makes each slice repair hold from its own pins, as if the neighbour's data
changed right at the clock edge. The neighbour's clock-to-output delay of at
least 20 ps at the fast corner then covers the skew between slices, so no
hold buffer is needed in the channels.

In shift every budget scales to the 10 ns period. The top's limit is 4.0 ns
on every port, so the slice takes 4.5 ns on ports that the top drives from
its own ports or registers (4.0 ns plus up to 0.47 ns of wire and the margin).
The bus and ring hops take 5.0 ns at each end. The chains take 4.2 ns at
``scan_out`` (the top's 4.0 ns, about 170 ps of buffered wire from slice 7
down the east column to the port, and the margin) and 5.8 ns at
``scan_in``. In func and bist the top times its scan ports at 400 ps
(``scan_in``) and 100 ps (``scan_out``), which leave that wire its share of
the slices' 700 ps and 300 ps.

9.3 Resets and crossings
------------------------

The resets are asynchronous. Each is bounded by ``set_max_delay`` with the
clock latency ignored, and has no hold check. At the top the bound runs
from the port to every synchronizer of the chip, through the slices' timing
views, and is one period of the clock that samples the reset in that mode.
Within a slice the bound from the pin to its synchronizers is half a
period, and the top's wire to the slice pins takes the other half.

In shift mode the test bypass of every synchronizer is open, so a reset
reaches the registers' reset inputs directly. The chains then shift at
100 MHz and the tester changes a reset only between shift cycles, so
``rst_n`` and ``fsw_rst_n`` are bounded by the 10 ns shift period there,
not by the functional period. The scan-shift simulation of section 12.4
fails on any reset edge within a load or unload.

=================  =============  =============  =============  =============
Reset              Top, func      Top, shift     Slice, func    Slice, shift
                   and BIST                      and BIST
=================  =============  =============  =============  =============
``rst_n``          1.0 ns         10 ns          500 ps         5.0 ns
``fsw_rst_n``      1.0 ns         10 ns          500 ps         5.0 ns
``ring_rst_n``     10 ns          10 ns          5.0 ns         5.0 ns
``trst_n``         10 ns          10 ns          none           none
=================  =============  =============  =============  =============

Each exception in the constraints names what supports it. The reset bounds
rest on sign-off's crossing check of the reset entries and on the benches'
``resets_min`` runs; the shift-mode bounds and the layout's multicycle of
ten core periods on ``scan_en`` rest on the scan-shift checks
``resets_held`` and ``scan_en_settled``; the crossing bounds rest on the
crossing check and on the assertions ``ap_ring_request_stable`` and
``ap_ring_response_stable`` in the ring stop, the slice registers, the TAP,
the ring master and the spine registers, which hold a handshake's fields
still while its request or acknowledge is raised.

Every path between ``clk``, ``ring_clk`` and ``tck`` ends in a two-flop
synchronizer under a four-phase handshake. It is bounded to one period of
the faster clock (1.0 ns between ``clk`` and either other clock, 10 ns
between ``ring_clk`` and ``tck``), and its hold is not checked. No other
exception is used.

9.4 Flat timing
---------------

The top is also timed flat, with the eight slices' netlists linked in and
each level's extracted parasitics read, the slice's file once for each
slice instance. Every mode is timed at SS and at FF, in a session of its own,
with the top's file of the mode, propagated clocks and on-chip variation.
The banks' typical view is read at both corners.

The top's files cannot name the slices' cells, so the two slice constraints
below are applied to every slice instance as the slice's own files apply
them.

======================================  ===================================
Slice constraint                        Flat value
======================================  ===================================
Bank macro cells                        derated by 10% early and late
Bank select register (QN)               1 in func and shift, 0 in bist
======================================  ===================================

The top's reset bounds to the slices' reset pins end at no register in the
flat design. There the top's bound of one period from each reset port to
every register of its domain covers the path into each slice. Port delays
count from the top's named reference registers, as at the top.

The run passes when the setup slack of every mode at both corners is zero
or more, the hold slack is zero or more at SS and 5 ps or more at FF, and
every net with a load has parasitics. Paths through a
slice pin are reported apart, since only the flat run times them whole.

10. Top floorplan
=================

The eight slices stand in one row, all R0, over the spine, with an end
column beside slices 0 and 7 for the entry and exit stages of the bus. The
floorplan is derived from the slice's abstract, so it follows the slice's
size. A slice origin lies on a grid of 0.432 um in x and 8.64 um in y, where
the slice's own rows and its M4, M5 and M6 pin tracks fall on the top's.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Slice pitch            slice width plus 10.8 um, rounded up to the 0.432 um grid
Channel                pitch less slice width, 10.85 um, a hard blockage with no
                       rows, so that it holds no cells
End columns            12.1 um, the entry and exit stages and their
                       synchronizers
Spine                  32.4 um, from the core's south edge to the slices
Port strip             2.16 um of rows over the slices, for the buffers of the
                       request and result ports
Die margin             2.16 um
=====================  ==========================================================

With the slice placed at 120.0 by 258.1 um the die is 1064.8 by 297.0 um.
The top's ports are placed by query. Each request and result bit stands on
the north edge right over the slice pin that it feeds, and its port buffer
in the strip right under it. The bus and ring
ports stand on the west and east edges at the height of slice 0's inputs and
slice 7's outputs. On the south edge the JTAG pins and ``scan_in`` lie at
the west end over the TAP and the ring master, the clocks, resets and the
AXI port at the middle, and ``scan_out`` at the east end.

The grid has M1 and M2 rails in the spine, the end columns and the strip,
and M7 straps (0.544 um wide, 10.8 um pitch, the first pair in the middle
of the west column) that join the rails and drop onto the slices' M6 block
pins. Over the slices a second set of M7 pairs stands between them, at
5.4 um, where no rail needs a via stack. Over them lies an M8 and M9 mesh of
VDD and VSS pairs, 2 um wide and 2 um apart, six pairs to a bump pitch
(8.33 um). The bumps stand on
a 50 um pitch centred on the die, VDD and VSS alternating in a
checkerboard, and each row and column of bumps has a pair right under it,
so that each 16 um pad covers a strap of its own net. The M9 straps are the
top's supply pins. The power grid stage lists the feed points for the drop
analysis, four on each bump's own M9 strap within its pad.

Scan chain ``k`` begins with the spine's segment ``k``, which runs east over
every other register of one band of the spine and back west over the others,
and ends in a lockup latch ahead of slice 0. The 308 registers on
``ring_clk`` lead the segment of the band nearest to them, behind a lockup
latch of their own. The TAP's registers reset asynchronously and stay off
the chains.

10.1 Floorplan checks
---------------------

A script of the tests holds each placed level, and the settings of its
flow, to the floorplan and scan targets below. The slice's utilization
counts standard cells without taps over the core outside the macros and the
pin channels. At placement it leaves room for the clock tree, repair and
hold buffers, which add 8 to 24% of the area.

=================  ===================================  ==========================
Item               Slice                                Top
=================  ===================================  ==========================
Utilization        25 to 50% at the floorplan, 38 to    50% at most
                   50% at placement, 45 to 55% once
                   routed
Macros             16 banks, MY and R0 pairs with pin   8 slices in one row, all
                   edges facing across a channel of     R0, channels of 12 um at
                   8 um at most, flush with the core    most, spine 25 to 35 um
Keep-outs          8 pin channels closed but for the    7 channels closed, no
                   mouth, no cell or row on a macro     cell or row on a slice
                   or blockage
Pin sides          requests and results north, tile,    requests and results
                   BIST, test, clocks and resets        north, AXI, JTAG, test,
                   south, bus, ring and chains west in  clocks and resets south,
                   and east out, each pair level        bus and ring west in and
                                                        east out, level with the
                                                        end slices' pins
End stages         none                                 data registers of the
                                                        bus entry and exit
                                                        stages in their end
                                                        columns, within 20 um of
                                                        the bus pins' height
Routing layers     signals and settings up to M6        signals up to M7, M8 and
                                                        M9 for supplies only
Scan chains        8, each ending in a lockup latch,    8, each through its spine
                   none on a synchronizer's first       segment and latch, then
                   stage                                slices 0 to 7
=================  ===================================  ==========================

At the floorplan the chains are not stitched yet, which the script reports
as skipped. Each case in the tests breaks a placed slice or its settings in
one item, and the script must fail on that item.

10.2 GDS
--------

Each level's GDS is streamed from the DEF of its final checkpoint, with the
technology, cell and block LEFs named by path and the kit's layer map. Every
cell is taken from the kit's GDS, and at the top each slice from the slice's
own GDS, so that the top holds the same slice layout as the slice's stream.
The stream has one top cell, named after the level.

The kit ships no layout for either bank macro. Both levels therefore draw
each bank as its LEF outline alone, with no metal, and the stream lists the
banks in its report. The banks are black boxes to DRC and LVS, which take
them as their LEF pins.

A DEF's pins are streamed on the pin datatype (251) and copied to drawn
metal as well, so that a wire of the level above that ends anywhere on a pin
joins real metal. A pin of an unused input has no wire inside the slice and
stays as an isolated pin shape, which meets the width rules of its layer.

The stream is refused, and no GDS is written, in the cases below.

=================================  ==========================================
Case                               Refused when
=================================  ==========================================
Master without layout              a placed master is in no GDS given, or
                                   only as an empty cell, and is not a bank
Reader message                     the reader reports a via, macro or layer
                                   that it cannot resolve (any message but
                                   the DEF's finer unit and its placement
                                   blockages)
Layer outside the map              the DEF holds a layer that the kit's map
                                   does not name
Cell drawn twice                   a block's GDS draws a kit cell otherwise
                                   than the kit does
Slice against its abstract         the slice's outline differs from the
                                   abstract's that the top was placed with,
                                   or a pin shape of the abstract is no pin of
                                   the slice's GDS
=================================  ==========================================

``make gds_case`` passes only if three inputs are refused, each with an
error naming the cell at fault: the slice with one kit cell that it places
(``TAPCELL_ASAP7_75t_R``) taken out of the kit's GDS, the slice with a bank
given as an empty cell and not allowed as an outline, and the top without
the slice's GDS.

11. Clocking, power and budgets
===============================

11.1 Clocks
-----------

``clk`` drives every slice, the spine and the bus stages. Each slice has its
own clock tree, with the banks' clock pins on the register tree rather than
on a separate macro tree, so that the banks and their capture registers see
one insertion delay and few hold buffers are needed on the bank inputs.

The slices' ``clk`` pins stand in a row on their south edges, one slice
pitch (130.896 um) apart, so the top reaches them through a binary tree
laid along the spine from a root at the middle of the row: trunks of 261.8,
130.9 and 65.4 um, each cut into 65.4 um segments by BUFx12f repeaters, so
that every path from the root to a slice has the same seven repeaters and
the same wire. The trunks carry a double-width, double-spacing rule on M6
and M7, and no later repair may change them. Under each slice the leaf
feeds three buffers: one for the slice's pin, one for the entry registers
nearest that slice, and one for the spine's other sinks there. The entry
registers are those that take a core clock input port (``fsw_in_*``,
``axi_r*``, ``axi_arready``, ``req_*``, ``res_ready*``) through buffers
alone, found by a walk of the netlist from the ports, and a clock gate
counts as an entry sink when most of its registers are entry registers. In
this design they are the bus entry stage (289 flops, under slice 0) and
the beat distribution's entry registers (about 520 flops, under slice 3).
The tree builder grows only the trees below the spine and entry buffers,
clock gates and their branches included, and balances each within 20 ps.
The slices, the spine groups and the entry groups are then brought to the
latest of them at SS by whole SLVT delay buffers ahead of their leaf
buffers, every group counted at the midpoint of its registers' early and
late arrival, the slices at their pins' midpoint plus the mean of the
earliest and latest insertion delay of their timing view. The delay
buffers share the threshold of the trees' buffers and of the slices' trees,
so that a balance made at SS holds at FF.

Sign-off holds every register on a port path, at every corner, within 5%
of its clock's period of that clock's mean arrival: 50 ps for the core
clock. The layout aims at 30 ps. Registers on port paths are those that a
timed port reaches, or that reach one, through logic alone. The tree stage delays each of them
that lies more than 12 ps ahead of the mean at SS by delay buffers right
before its clock pin, one chain for all such registers of one clock net;
the routed repair stage does the same again, since routing moved the bus
entry column 15 ps earlier than the tree stage's estimate, and then fails
when one lies more than 22 ps from the mean at SS or FF, as sign-off's mean
read up to 8 ps later than the layout's. The trees are not tuned again after
the clock tree stage, so that its hold repair stands on the arrivals that
routing keeps.

Hold is repaired twice. The clock tree stage repairs it on placement
estimates to 5 ps past the clock. The routed repair stage reads the
extraction back into each corner and gives every endpoint under 12 ps at SS
or FF delay cells right before its own pin, as many as cover its shortfall
at both corners: ``BUFx2`` (24 ps at SS, 12.5 ps at FF), ``HB2xp67`` (35 and
18 ps) and ``HB4xp67`` (66 and 33.5 ps), smallest first. An endpoint keeps
at least 15 ps of setup slack beyond 1.2 times its cells' delay at SS, or
is left and reported. Only the nets of new and moved cells are routed
again, in up to three rounds. The 12 ps aim leaves sign-off 5 ps at FF,
since its extraction read up to 6.4 ps less hold than the layout's. The
kit's hold cells (``HB1xp67`` to ``HB4xp67``) serve both repairs and no
other step.
``ring_clk`` reaches the slices' ``ring_clk`` pins by a tree of the same
shape, without entry groups, and ``tck`` has a small tree of its own.
After the tree the flops of each of the top's scan segments are ordered by
clock leaf, so that most shift paths join flops of one leaf net. Registers that hold
data while idle stand behind clock gates whose enables come from registers
of the previous stage, so that an enable path has almost the whole cycle.
The gates' test enable is ``scan_en`` or ``test_mode``. All crossings
between the three clocks pass the two-flop synchronizer, as handshakes of
levels.

11.2 Power grid and static drop
-------------------------------

The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are on M6. The top adds M7 straps onto the slices' M6 pins and an M8 and M9
mesh under the 50 um bump array (section 10). The requirement allows 3% of
static drop per rail at 1.25 times full-load power. The drops of the two
levels add, so the limit is shared as below, at full-load power, where the
analysis is made.

=====================  ===========  ==========================================
Share                  Full load    At 1.25 times full load
=====================  ===========  ==========================================
Slice grid             0.5%         0.625%
Top grid and bumps     1.9%         2.375%
Sum                    2.4%         3.0%
=====================  ===========  ==========================================

The top takes the larger share because its path from the bumps through M9,
M8 and M7 is long and carries all eight slices' current. Each bump feeds the
analysis as points spread over its pad on its own M9 strap, since one point
a bump overstates the drop at this pitch. Each bank counts at the larger of
its kit Liberty's power in the full-load window and the requirement's
figure (1.5 mW for a 256x32 bank, 2.5 mW for a 256x64 bank at full enable
duty, scaled by the duty that the workload run measures), as section 11.6
sets out.

At the top the drop analysis takes each slice's power at its M6 supply
pins, each pin's share at the pin's middle. One more M7 pair therefore
stands astride each slice's middle, on top of the pairs every 5.4 um, so
that no pin's current runs more than half a pair along M6 before it meets
M7.

11.3 Latency
------------

A sample that meets no refill write and no result back-pressure takes 14
cycles from its request transfer to ``res_valid`` (section 5.1), against the
limit of 22. Under backlog a sample adds the cycles it waits at the queue
head. The slice bench's latency run measures the 14 cycles; its workload run
reports the latency under backlog beside the limit.

11.4 Throughput under rebuild
-----------------------------

A slice rebuilds a tile every 1,024 samples. If a build steals ``s`` cycles
from the samples, the slice delivers ``1000 * 1024 / (1024 + s)`` samples
per 1,000 cycles, so the target of 800 allows ``s`` up to 256. The busiest
bank takes 61 writes a tile, so no build steals fewer than 61 cycles. The
builder of section 3.3 steals about 87 cycles against a scheduler that
always has a sample ready, which gives 922.

At the top, the eight slices share the R channel. A slice that absorbs a
tile holds the channel for about 76 cycles (32 beats), so eight slices take
608 cycles of every 1,280-cycle rebuild period (1,024 samples at 0.8 per
cycle). The rest, 672 cycles, covers the fabric's read latency of the first
beat and the arbitration, one address every third cycle.

11.5 Power budgets
------------------

Standard-cell power when idle (clock running, no requests, bus quiet) may
be at most 15% of full load, and with two of eight slices busy and the bus
quiet at most 40%. Idle power is then mostly the clock trees up to the
gates and the registers that cannot be gated (valids, counters, state
machines, synchronizers). Every wide register of the sample path, the
builder, the write queues and the bus stages is gated, and the banks are
enabled only on an access.

The three figures are measured on the whole design, the top netlist with its
eight slice netlists and their extracted parasitics, in the functional mode
at the typical corner, which is also the corner of the sign-off power check.
The activity comes from the top bench on the RTL. Each register that
synthesis kept takes the activity of its RTL bit through the synthesis
register map, with duty complemented where the map gives an inverted
output. The clock gates and banks, which the RTL instantiates by name, take
the activity of their own pins, and the top's inputs take theirs. The power
analysis propagates activity through the remaining logic, so glitches are
not counted. The ratios are of standard-cell power, which leaves the banks
out. The windows are listed below.

==============  ===========================  ======================================
Figure          Bench run                    Window
==============  ===========================  ======================================
Full load       ``workload``                 the window of the top's sign-off
                                             power check (section 11.6)
Idle            ``idle``                     ``idle_from_ns`` to ``idle_to_ns``
Two of eight    ``two_of_eight``             ``busy_from_ns`` to ``busy_to_ns``
==============  ===========================  ======================================

Full load takes the sign-off window, so that the ratios and the static drop
rest on the same full-load power. ``make power_figures`` prints the figures
and fails where a limit is missed. ``make power_case`` gives the idle window
full-load activity, which must fail, and runs the cases of section 11.6.

11.6 Full-load window and bank power
------------------------------------

Full load is the rebuild phase of a workload run, in which every slice takes
a sample whenever it is ready and rebuilds a tile every 1,024 samples. The
workload runs of both benches print its bounds as ``full_load_from_ns`` and
``full_load_to_ns``. The whole run also holds the first slot loads, the
steady phase without builds and the final drain, which lower its average
(a bank enable duty of 0.66 at the top, against 0.96 in the phase). The
sign-off power check of each level therefore takes a fixed window inside the
phase, given in that level's sign-off configuration as ``[power] from_ns``
and ``to_ns``. The windows are listed below.

=======  ===================  ===================  ===================  ==============
Level    Phase start (ns)     Phase end (ns)       Window (ns)          Periods
=======  ===================  ===================  ===================  ==============
Slice    3,499                13,514               3,510 to 13,500      8.98
Top      3,534 to 3,560       6,872 to 6,898       3,575 to 6,855       2.95
=======  ===================  ===================  ===================  ==============

A period is one rebuild, 1,024 samples at the measured 920 samples per
1,000 cycles (1,113 cycles).

The slice bench draws its stimulus from its own generator, so its phase is
the same in every simulator and from every seed. The top bench draws the
fabric latency from ``$urandom``, which moves the phase by up to 26 ns. The
top row gives the range over 100 simulator seeds, and the window keeps at
least 15 ns inside the latest start and the earliest end. The power scripts read the
full-load window from the top's sign-off configuration and fail when it
names none, or when the window leaves the phase of their own run.

A bank's enable duty is the share of ``clk`` cycles in the window with
``ce_in`` high. The requirement counts a bank at its full-duty power of
section 11.2 times that duty. The kit's bank views carry power of their own,
mostly on the clock pin (1.345 pJ on each clock edge, 2.69 mW at 1 GHz with
the bank clock running, whatever the enable) and 0.129 mW of leakage, and
the sign-off check counts that power for every bank. A bank counts at the
larger of the two figures, never at their sum: the sign-off configuration's
``macro_mw`` adds only the shortfall of the Liberty's power below the
requirement's figure. The configuration takes one value for every macro of
a kind, so each kind is given the duty of its busiest bank, and no bank is
counted below its own duty. The figures over the slice's window are given
below.

===================  =====  ======  ========  ============  =========  =========
Macro                Banks  Mean    Busiest   Requirement   Liberty    macro_mw
                            duty    duty      x duty        power
===================  =====  ======  ========  ============  =========  =========
``fakeram7_256x32``  12     0.960   0.971     1.456 mW      2.819 mW   0
``fakeram_256x64``   4      0.971   0.976     2.439 mW      2.819 mW   0
===================  =====  ======  ========  ============  =========  =========

The Liberty's power is the larger for both kinds, so the configuration gives
no ``macro_mw``. The sign-off power check reads 2.84 to 2.88 mW a bank in
the window, the input pins' switching included.

The top holds no banks of its own. Each slice there counts with the power
of the slice's own sign-off run, so the top's configuration gives the window
alone. Over the top's window the 128 banks show the mean and busiest duties
of the slice bench within 0.001.

The kit's views are typical-only and take no account of the enable, so the
banks' power is the kit's estimate at the typical corner.

``make power_banks`` traces the slice bench over the slice's window, reads
the Liberty power of each kind from the kit's view, and fails where the
``macro_mw`` of the slice's sign-off configuration differs from the
shortfall by more than 0.01 mW, or is missing where the shortfall is above
zero. ``make power_case`` also gives
the window check a window that opens at 0 ns, over the first loads, and the
bank check bank power at full duty, and both must be refused.

12. Verification
================

The slice and the top each have a self-checking testbench, written from this
specification and the interface document. Both take every request, at its
transfer, through the reference model ``smp_model_pkg``, which holds the
slot states in request order, and compare every result in order, all 40
bits of it. The model is checked by its own test against cases worked out
by hand and with an independent implementation (``tests/smp_model_test.sv``
with ``tests/cases/smp_model_cases.svh``).

12.1 Slice bench
----------------

``smp_slice_tb`` holds one ``smp_slice`` with the default queue depth. It
acts as the warp engine, the tile memory, the ring master, the BIST
controller and the video input block. ``clk`` runs at the period that
sign-off gives (1.0 ns) and ``ring_clk`` at 10.0 to 10.04 ns from an odd
phase, so that the two clocks drift. Inputs change a quarter cycle after a
rising edge, and resets are asserted and released half a cycle after one.
Data that goes with a low valid is random, as are the reserved and unused
request bits. Every run starts with all three resets low, ends with the
slice drained, and prints ``BENCH PASS`` only if no check failed. A watchdog
ends a run that hangs.

The bench checks the rules below in every cycle of every run.

======================  ===================================================
Rule                    Check
======================  ===================================================
Hold until ready        ``res`` and ``tile_ar`` hold valid and data until
                        ready (assertions), and so do the bench's own
                        ``req`` and ``tile_r`` drivers (assumptions)
Reset at the ports      from the second edge after a reset is asserted
                        until it ends, ``req_ready``, ``res_valid``,
                        ``tile_ar_valid``, ``tile_r_ready``,
                        ``fsw_out_valid`` and ``ring_out_valid`` of that
                        domain are 0
First transfer          ``req_ready`` is 0 at the first three edges after
                        ``rst_n`` rises, and a request held through the
                        reset is taken at the fourth
Results                 equal to the model's, in order, never without a
                        request
Tile fetches            one burst at a time, at the address of the next
                        load in request order
Beat ready              ``tile_r_ready`` is 0 from the edge after the
                        32nd beat until ``tile_ar_valid`` rises for the
                        next fetch. Its low runs, and the time to take
                        32 beats offered back to back, keep to the
                        bounds of section 3.3
Frame-store bus         ``fsw_out`` equals ``fsw_in`` one cycle earlier.
                        Without valid the stage holds its data, or takes
                        ``fsw_in_data`` while a test enable turns its
                        clock gate on
Ring                    other stops' requests leave one cycle later with
                        ``stop`` less one, and responses unchanged. The own
                        response repeats ``write``, ``block`` and ``addr``
                        with ``stop`` 0, and carries data 0 on a write or
                        an error
BIST                    ``req_ready`` is 0 from the first edge after
                        ``bist_hold`` rises while it stays 1, and
                        ``bist_drained`` is never 1 with a result or a
                        burst outstanding
======================  ===================================================

Where the documents leave the environment open, the bench behaves as
follows. The warp engine holds a request through a core reset, except in the
mid-burst case of ``reset_core``, where it is reset with the slice and
presents a load from the release on. The tile memory is the read side of the
AXI fabric, so it drops its burst and its ready when ``rst_n`` falls. The
ring master and the video input block send nothing from the second edge
after their reset is asserted until the fourth edge after it is released.
The latency of a sample is counted from the edge of its request transfer to
the edge after which ``res_valid`` is 1 for it.

The runs are listed below, with the review findings that each covers.

================  =============================================================  ==========
Run               Stimulus and checks                                            Findings
================  =============================================================  ==========
``workload``      a sample offered every cycle, results always taken and the     O1, O2
                  bus written every cycle. 3,000 samples with no refill, then
                  a load every 1,024 samples for a slot that the next 1,024
                  samples leave alone. Prints the figures below, fails on a
                  steady rate under 1,000 or a refill rate under 800, and
                  checks ``BUILDS`` and ``STEALS``
``latency``       random samples with and without gaps, no refill, results       O2
                  always taken. Every latency must be equal and at most 22
``slots``         samples to EMPTY slots, a sample to a BUILDING slot, samples
                  to a READY slot during a build of another, sample, load and
                  sample of one slot in a row, a load during a build, FAULT
                  and reload, a build with the result port stalled (all 32
                  beats must be taken), then random loads and samples
``backpressure``  five phases of random request gaps, ``res_ready``,
                  ``tile_ar_ready``, beat gaps and fabric latency, with long
                  result stalls and faulted loads
``steals``        twelve rounds of a load, or of two loads back to back, while   O1
                  another READY slot is sampled in every cycle and the beats
                  come back to back. ``STATUS`` is read 64 cycles after the
                  last beat, with the stream still running, and must show the
                  build ended. The loaded slots are then sampled, and
                  ``STEALS`` must have grown by 61 to 256 (section 11.4)
``axi_error``     an error response on the first, last, a middle or every
                  beat, SLVERR and DECERR, with samples and ``STATUS`` slot
                  states before and after a reload, then random faults
``reset_core``    ``rst_n`` alone in random traffic (the held request taken at   R1, R5
                  the fourth edge after release), after 12 beats of a burst
                  with a load presented from the release, and with results
                  held back. The bus is written every cycle throughout
``reset_fsw``     ``fsw_rst_n`` alone, 4 to 6 cycles, while the core samples.    S3, S4
                  The bus is written until the second edge after assertion
                  and from the fourth edge after release, and each write must
                  leave one cycle later. With the core idle, ``test_mode``
                  turns every clock gate on, and in test mode ``rst_n`` and
                  ``fsw_rst_n`` must clear ``req_ready`` and
                  ``fsw_out_valid`` before the next edge. ``scan_en`` stays
                  low, since in the scan netlist it shifts the chains
``reset_ring``    ``ring_rst_n`` alone at twelve offsets into a register
                  access, then an access at the first edge allowed after
                  the release, while the core samples
``resets_min``    a random start state (Verilator's random register reset),      S3, A1
                  every reset at its minimum length alone and all together in
                  traffic, ``rst_n`` at each of 90 ``clk`` cycles of a ring
                  access and ``ring_rst_n`` at each of 90 ``clk`` phases of
                  one, and a 3-cycle ``rst_n``, too short for the ring side
                  to see, at 30 points of an access (section 7.1). The access
                  must end, and the next one succeed
``ring``          every register and its reset value, ``CONTROL`` write and
                  read, ``STATUS`` states during and after builds,
                  ``SLOT_ADDR``, the counters, writes to read-only and
                  accesses to unmapped registers, 200 packets for other stops
                  back to back and with gaps, a second request while one is
                  held, and accesses while the core is in reset
``bist``          ``bist_hold`` raised in mid-traffic with a build running,      R2
                  drain, ``bist_sel``, March C- elements 0 to 5 with the busy
                  time of section 7.2, a start while busy, codes 6 and 7,
                  elements out of order (every bank fails) and the clear on
                  ``bist_sel``. Afterwards every slot is EMPTY and loads work
================  =============================================================  ==========

The workload and latency runs print the figures below. The locked goals read
the first three.

===========================  ===========  ====================================
Figure                       Run          Meaning
===========================  ===========  ====================================
``steady_rate_milli``        workload     results per 1,000 cycles over 2,000
                                          results with no refill
``refill_rate_milli``        workload     samples per 1,000 cycles over seven
                                          periods of 1,024 samples and a load
``max_latency_cycles``       latency      longest latency without refill,
                                          wait or back-pressure
``backlog_latency_cycles``   workload     longest latency during the refill
                                          periods, under backlog
``build_absorb_cycles``      workload     longest time from the first to the
                                          last beat of a burst
``build_steal_cycles``       workload     ``STEALS`` over ``BUILDS``
===========================  ===========  ====================================

The bench keeps its own time unit, so that the RTL may take any.
``make bench_time_unit`` builds it with the RTL at 1 ps and runs the ring
test from three random starts and from all ones, with the assertions on
from time 0. Every run must pass. ``make bench_unit_case`` builds it with
the RTL at 1 us, once with a ring stop that loads its request fields while
``regs_req`` is raised and once with slice registers that load their
response while ``ring_ack`` is raised. It passes only if that module's
handshake assertion fails from every start.

The sign-off bench cannot set ``FETCH_QUEUE_DEPTH``, so
``tests/queue_depth.sh`` runs the workload of the same bench at depths 4, 8
and 12, with the depth given to the bench as a define. It fails if a depth
gives a steady rate under 1,000 or a refill rate under 800, which covers
finding R4.

The slice bench does not reach status 3 or ``STATUS`` bit 11, which need a
corrupted bank word that no port can cause, nor the wrap of the counters.
The TAP and its reset (S2) are covered by the top bench, and scan by the scan
shift simulation.

12.2 Top bench
--------------

``smp_top_tb`` holds one ``smp_top`` and plays every block around it: the
eight warp engines and result consumers, the AXI fabric with the tile
memory, the video input block, the outside ring and a JTAG debugger. ``clk``
runs at the period that sign-off gives (1.0 ns), ``ring_clk`` at 10.002 ns
and ``tck`` at 40.006 ns, each from an odd phase, so that the three clocks
drift through every phase of each other. Every input changes on a falling
edge of its clock, and resets are asserted and released there too. Tile
data is a fixed function of the tile address. Address bits 11:10 choose
noise, full scale, a checkerboard of the extremes or a ramp, and bits 31:30
of every pixel are noise. Every run starts with all four resets low, ends
with every slice drained, and prints ``BENCH PASS`` only if no check failed.
A watchdog ends a run that hangs.

The tile memory takes addresses with a random ``axi_arready``, returns each
burst after a random latency, and can leave gaps between beats, interleave
the beats of the bursts that are ready, answer SLVERR or DECERR on the
first, the last, one or every beat of a burst, and send a beat with an ID
that has no burst outstanding. It is the read side of the fabric, so it
drops its bursts when ``rst_n`` falls. In one case of ``reset_core`` it keeps
them instead and sends their remaining beats after the release, before it
takes a new address.

The bench checks the rules below in every cycle of every run.

======================  ===================================================
Rule                    Check
======================  ===================================================
Results                 equal to the model's, in order, all 40 bits; a
                        result for a sample whose slot's burst has not
                        delivered its last beat is an error
Hold until ready        ``res`` and ``axi_ar`` hold valid and data until
                        ready (assertions), and so do the bench's ``req``
                        and ``axi_r`` drivers (assumptions)
Tile fetches            ARLEN 31, ARSIZE 5, INCR, address bits 9:0 zero,
                        one burst per slice, at the address of the slice's
                        next load in request order
Registered outputs      no ``clk`` output (``req_ready``, ``res``,
                        ``axi_ar``, ``axi_rready``, ``fsw_out``) and no
                        ``ring_out`` changes between a falling edge and the
                        next rising edge. As every input and reset changes
                        on the falling edge, this shows a path from an
                        input, such as ``axi_rvalid`` to ``axi_rready``, and
                        a reset that reaches a port before a clock edge (S3)
Reset at the ports      ``req_ready``, ``res_valid``, ``axi_arvalid`` and
                        ``axi_rready`` (``rst_n``), ``fsw_out_valid``
                        (``fsw_rst_n``) and ``ring_out_valid``
                        (``ring_rst_n``) are 0 from the fourth edge after
                        the reset is asserted (the second, and the spare
                        edge of section 1 of the interface document) until
                        the third edge after its release
First transfer          a request presented from the release of ``rst_n``
                        is taken at the fourth edge; the bus and the ring
                        take a write or packet presented at the fourth edge
                        after their own release
Frame-store bus         every write leaves ``fsw_out`` exactly 10 edges
                        after it entered, through the entry and exit stages
                        (B4), through core and ring resets; a write caught
                        by ``fsw_rst_n`` leaves unchanged or not at all
Ring                    other blocks' packets and all responses leave one
                        ``ring_clk`` cycle after they arrive, unchanged; an
                        answer repeats the request's ``write``, ``block``,
                        ``stop`` and ``addr`` with ``resp`` 1
TAP                     ``tdo`` is 0 outside Shift-IR and Shift-DR, with the
                        state followed from TMS; Capture-IR loads 01 into
                        the two low bits of the instruction register
======================  ===================================================

The runs are listed below, with the review findings that each covers.

================  =============================================================  ==========
Run               Stimulus and checks                                            Findings
================  =============================================================  ==========
``workload``      a sample offered on every port every cycle, every result       O1, B4
                  taken, the bus written every cycle. Four tiles in every
                  slice, 1,000 cycles with no build, then every slice
                  rebuilds a tile every 1,024 samples, one slot building
                  while the other three serve, all eight in step on the
                  shared read channel. Prints the figures below, and fails
                  on a steady rate under 1,000 or a refill rate under 800
``axi_errors``    random loads and samples on every slice, address ready at      R1
                  70%, 15% beat gaps, latency 2 to 60 cycles, interleaved
                  beats, errors in 35% of the bursts and beats with unknown
                  IDs. Status 2 from FAULT slots, a faulted slot reloaded,
                  ``STATUS`` slot states, and the spine's ``STATUS`` bit 0
                  and ``DROPPED`` against the unknown beats taken, then
                  cleared by writing 1
``reset_core``    ``rst_n`` alone for 20 cycles after the 12th beat of a         R1, R5
                  burst, once with the fabric reset too and once with the
                  fabric sending the rest of its bursts after the release.
                  A load and samples presented on every slice from the
                  release must be taken at the fourth edge, the old beats
                  dropped and counted, and the new tile sampled right. The
                  bus is written every cycle throughout
``reset_fsw``     ``fsw_rst_n`` alone for 6, 5 and 9 cycles while the slices     S3, S4
                  sample, with the bus written every cycle, then at random.
                  Writes restart at the fourth edge after the release
``reset_ring``    ``ring_rst_n`` alone with a TAP access and an outside
                  request in flight. The outside request is lost, the TAP
                  access answers with ``err`` 1, an outside access presented
                  at the fourth edge after the release answers, and a
                  slice's ``CONTROL`` keeps its value
``tap``           ``trst_n`` with ``tck`` stopped and TMS high, then exactly     S2
                  TMS 0, 1, 0, 0 to Shift-DR reads IDCODE with no preamble
                  of five ones. BYPASS and two unused codes, IDCODE by
                  instruction and its length, Test-Logic-Reset by TMS,
                  Pause-DR and Pause-IR in mid-scan, a data scan from
                  Capture-DR straight to Exit1-DR, ``trst_n`` in mid-scan
                  with ``tck`` running, the lengths of ``BIST_ACCESS`` and
                  ``RING_ACCESS``, and a ring access sent by the length
                  test. ``clk`` stands still until that access. Then, with
                  ``clk`` at 16 ns, four TAP writes of 0 to a slice's
                  ``CONTROL`` stop ``tck`` low after the edge that enters
                  Update-DR, and ``trst_n`` is asserted for 20 ns, 1, 7.5,
                  19 and 30 ns later, and released with TMS 1. The TAP must
                  reach Test-Logic-Reset and read IDCODE, the next capture
                  read busy 0, ``CONTROL`` keep its value and no assertion
                  fail, and a later TAP write must succeed
``ring``          outside and TAP accesses at the same time: the ID of every
                  slice, every register of slices 0 and 7 against the
                  bench's state, ``CONTROL`` write and read, unmapped
                  addresses, writes to read-only registers, a stop with no
                  slice, the spine registers, two requests in consecutive
                  cycles (the second answered at once with an error),
                  accesses during traffic, and slice and spine accesses
                  while ``rst_n`` is low (``err`` 1). Other blocks' packets
                  fill 15% of the ring cycles
``bist``          BIST started through the TAP with a load and samples in        R2
                  flight on every slice. Samples presented during the run
                  wait and return status 1, and the TAP status,
                  ``BIST_FAIL`` and the spine ``STATUS`` show no failure. A
                  second run with ``trst_n`` in its middle completes. A
                  third is ended by ``rst_n``, after which the TAP status,
                  ``STATUS`` bits 3:1 and ``BIST_FAIL`` read 0
``backpressure``  random request gaps, ``res_ready`` at 20% to 90% per slice,    section 4
                  address ready at 40%, 40% beat gaps, latency 0 to 80
                  cycles and interleaving. Then slice 0 stops taking
                  results while its own build and one in every other slice
                  run, and every build must end
``resets_min``    random traffic, then every reset at its minimum length (16     S3, A1,
                  ``clk``, 4 ``clk``, 4 ``ring_clk``, 10 ns) alone and all four  C12, E1,
                  together from a random point, each with its first transfer     E2, E4
                  checked, and the three synchronized resets with
                  ``test_mode`` high, where the ports go quiet at once. Then
                  ``ring_rst_n`` at each of the first 40 ``ring_clk`` cycles
                  after the update of a TAP ring access, ``trst_n`` across a
                  TAP write of 0 to one slice's ``CONTROL`` (every other at
                  1) with the update 9.5, 6.2 and 2.8 ns after a
                  ``ring_clk`` edge, at each ns of the first 40 ns and then
                  once a ``tck`` cycle to 530 ns (159 points), and
                  ``ring_rst_n`` twice more with slice accesses. A request
                  up at a ``ring_clk`` rising edge, 1 ns clear of it, must
                  run and one up at none must not. Every ``CONTROL`` is read
                  back on the outside ring, and the first TAP capture after
                  the reset, 600 ns on, reads busy 0 and bits 55:0 as 0.
                  Every access must end with an answer that repeats its
                  request, and the next one succeed
``idle``          tiles in every slot, then 2,000 cycles with the clock
                  running, no request, and the bus and ring quiet, between
                  the printed figures ``idle_from_ns`` and ``idle_to_ns``
``two_of_eight``  slices 1 and 6 sampling at full rate and rebuilding a tile
                  every 1,024 samples, the other six idle and the bus quiet,
                  for 3,000 cycles between ``busy_from_ns`` and
                  ``busy_to_ns``
================  =============================================================  ==========

The workload run prints the figures below, which the locked goals read. It
is also the run whose activity gives the full-load power, and the ``idle``
and ``two_of_eight`` runs give the activity of the two partial loads.

===========================  ===============================================
Figure                       Meaning
===========================  ===============================================
``steady_rate_milli``        sample transfers per 1,000 cycles of the slowest
                             slice over 1,000 cycles with no build
``refill_rate_milli``        samples per 1,000 cycles of the slowest slice
                             from its first to its fourth load transfer of
                             the rebuild phase (3,072 samples)
``bus_latency_cycles``       cycles from ``fsw_in`` to ``fsw_out`` of the
                             slowest write
===========================  ===============================================

To keep ``resets_min`` within the sign-off time, ``clk`` stands still while
``ring_rst_n`` is swept, and the accesses go to a stop with no slice, which
the ring master answers with an error without reaching ``clk``. The crossing
between ``tck`` and ``ring_clk`` is the same. For the ``trst_n`` sweep
``clk`` runs at 16 ns, and only from each swept update until the outside
reads and restoring writes end, because an access that the ring master takes
after a TAP reset runs to its slice, which needs ``clk`` to end. The ``tap`` run keeps ``clk``
still until its ring access, also to save time. The sweep with
``rst_n`` across the slice's own crossing is in the slice bench. With
``test_mode`` high the clock gates are open, so the bench checks only the
resets there and resets the design normally before it works again. The top
bench does not reach result status 3 or a BIST failure, which need a faulty
bank, nor scan.

12.3 Target checks
------------------

The targets that sign-off does not measure are held by scripts in
``tests/targets/``, which ``make targets_slice`` and ``make targets_top`` run
on each level's final database. Any database, DEF or netlist of the level
can stand in for it (``SLICE_TARGET_DESIGN``, ``TOP_TARGET_DESIGN``). Each
script prints one line with its figure and limit, and fails on a miss or
when it cannot read its input. The checks are listed below.

=====================  =====  ======================================  ==================
Check                  Level  Figure                                  Limit
=====================  =====  ======================================  ==================
``slvt_share``         both   SLVT cells over the level's own         28% at most
                              standard cells
``slice_utilization``  slice  standard-cell area over the core        45 to 55%
                              outside the banks and closed channels
``channel_width``      top    width of each channel between           12 um at most,
                              neighbouring slices, and cells in it    no cell
``clock_slew``         both   slew at every pin of every clock        the constraints'
                              network, each mode at SS, TT and FF     limit, 80 ps
``bench_figures``      both   bench figures that no sign-off goal     sections 6.3,
                              bounds                                  11.3 and 11.4
=====================  =====  ======================================  ==================

Taps, end caps, fill and decaps are counted neither as cells nor as area.
They hold no logic, and the flow places them as RVT cells on the tap grid
or in the room that is left, so they would lower the SLVT share and, once
the fill is in, raise the utilization to nearly 100%. The final netlist holds none of them and gives
the same SLVT count as the database. Banks and slices are counted at their
own level, and two levels that each hold 28% or less hold no more together.

The requirement asks for 50% utilization so that the crossbar wiring has
room, and section 10.1 gives 45 to 55% once routed. This is read as a target
band. Over 55% the central band loses the tracks that the read data needs,
and under 45% the core is larger than the sizing of section 8.1 intends.

A channel is the gap between two neighbouring slices over the height that
both share. The end columns beside slices 0 and 7 hold the bus stages and
are not channels. Any instance that overlaps a channel is a miss.

Clock slew is read in one session for each mode and corner, with that
corner's libraries, the mode's constraints as sign-off reads them, and
propagated clocks. The limit is the one that the constraints set with
``set_max_transition`` on clock paths. Every pin of a clock net is read:
buffer and gate pins, register and bank clock pins, and at the top the
slices' clock pins, whose own trees are held at the slice level. Parasitics
are taken from sign-off's extraction (``parasitics/CORNER.spef`` of the
level's sign-off run) when it is newer than the layout. Otherwise a routed
layout is extracted with the kit's rules, which have one set for every
corner, and a layout that is not routed yet is estimated from its placement.
A clock driver that the parasitics leave out fails the check, because it
would be timed with no wire.

The bench figures are read from sign-off's report of a run with the bench,
or from a bench log. A figure that a goal of the level's sign-off
configuration bounds is shown and left to that goal, so that no limit is
judged twice. The goals bound every slice figure and the top's refill rate
and bus latency, so the script judges the top's steady rate (1,000 at
least) alone.

Each check is seen to fail by a case that breaks its input in memory as it
is read. ``make targets_cases`` passes only if each case fails its check on
the item that the case is named after. The clean input is run beside every
case, and a case whose item fails on the clean input too is marked. The
cases are listed below.

====================================  =====================================================
Case                                  Change
====================================  =====================================================
``slvt_share/share``                  every third LVT or RVT cell swapped to its SLVT twin
``slice_utilization/band``            half of the slice's cells removed
``channel_width/width``               the last slice moved 5 um east
``channel_width/cells``               a buffer moved into the first channel
``clock_slew/func_SS``                clock buffers and gates swapped to RVT, func at SS
``bench_figures/steady_rate_milli``   the top's steady rate lowered to 990
====================================  =====================================================

12.4 Scan shift and reset simulations
-------------------------------------

Two short simulations run on the gate netlist of each level, in four states
from unknown, with the kit's cell models, the project's bank models and the
cells' timing off. The kit models its RVT cells only, so the LVT and SLVT
cells take copies of those models under their own names, made at run time.
The top runs as its own netlist with the slice netlist in all eight places.
Both take the final netlists by default (``GATESIM_SLICE_NETLIST``,
``GATESIM_TOP_NETLIST``), and any netlist of the level can stand in.

Before the scan shift, the level's chain table (section 8.6) is traced
backwards through the netlist, link by link, through buffers and inverters.
The trace stops with an error where a link, a flop's clock or scan enable,
or the inversion at a flop differs from the table, and where a scan flop is
on no chain. At the top each chain is followed through the spine's segment
and then through slices 0 to 7, from ``scan_in[k]`` to ``scan_out[k]`` of
each. The top's table has no inversion column, so the top's inversions come
from the trace alone. The trace gives every chain's length in flops and its
inversion from ``scan_in`` to ``scan_out``, and writes them with the DUT into
an include file of the bench, marked as generated.

The scan bench holds the shift mode of section 9.1 from time 0, with every
reset inactive and every other input at 0. ``clk`` and ``ring_clk`` are one
100 MHz clock, as a tester drives them, so the lockup latches add no cycle.
All chains shift at once, each a 64-bit pattern of a 16-bit marker that
holds the chain number, followed by 0011 repeated. ``scan_out`` is read
before every rising edge, and bit ``i`` of chain ``k`` must appear after
exactly ``i`` plus the chain's length in edges, inverted where the chain
inverts. A chain that is longer, shorter, broken, stuck or crossed with
another gives a wrong or unknown bit.

The bench also holds itself to the tester's protocol that the constraints
rest on (section 9.3). The clock starts one shift period after the pins
are set. Check ``scan_en_settled`` fails on any ``clk`` edge within one
shift period (10 ns) of a ``scan_en`` change, and check ``resets_held``
fails on any edge of a reset between the first shift edge and the last.
``make scan_shift_cases`` runs, for each level, a netlist with two links
crossed, a ``scan_en`` change 1 ns before an edge and a reset pulse in
mid-shift, and passes only where each fails its own check. The top's chain
table is the one that the clock tree stage writes after it orders the
segments by clock leaf.

The reset bench starts with every register, memory word, reset and input
unknown and the clocks running (``clk`` 1.0 ns, ``ring_clk`` 10 ns, ``tck``
40 ns, at odd phases). After four ``clk`` cycles every reset is asserted for
its minimum length of the interface's section 1, and from then on the valids
and controls are idle (``scan_en`` and ``test_mode`` 0, ``tms`` 1, results
taken) while all data stays unknown. After the last release the bench runs
40 cycles of its slowest clock. An output fails if it is unknown or high
impedance at any sample. The samples are taken just before every rising
edge of the output's clock, from the fourth edge after its reset is asserted
to the end of the run, because the reset takes effect by the third edge.
``tdo``, which ``trst_n`` clears at once, is sampled from the first ``tck``
edge. The outputs checked are listed below.

=====  ====================================================  ==============
Level  Outputs                                               Reset
=====  ====================================================  ==============
slice  ``req_ready``, ``res_valid``, ``tile_ar_valid``,      ``rst_n``
       ``tile_r_ready``, ``bist_drained``, ``bist_busy``,
       ``bist_fail``
slice  ``fsw_out_valid``                                     ``fsw_rst_n``
slice  ``ring_out_valid``                                    ``ring_rst_n``
top    ``req_ready``, ``res_valid``, ``axi_arvalid``,        ``rst_n``
       ``axi_rready``
top    ``fsw_out_valid``                                     ``fsw_rst_n``
top    ``ring_out_valid``                                    ``ring_rst_n``
top    ``tdo``                                               ``trst_n``
=====  ====================================================  ==============

The make targets are below. Each run takes under 30 s on four threads.

==============================  ============================================
Target                          Run
==============================  ============================================
``scan_shift_slice``            trace and scan shift of the slice
``scan_shift_top``              trace and scan shift of the top
``four_state_slice``            reset check of the slice
``four_state_top``              reset check of the top
``scan_shift_cases``            the scan inputs of the middle flops of
                                chains 0 and 1 crossed in a copy of each
                                level's own netlist (the top's in its
                                spine). Passes only if the trace stops at
                                that flop of chain 0 and the simulation
                                fails on chains 0 and 1 alone
``four_state_cases``            ``rst_n`` held low for less than a ``clk``
                                period between two rising edges, at each
                                level. Passes only if the check fails and
                                every unknown output belongs to ``rst_n``
==============================  ============================================

Neither check sees timing, so hold on the chains is left to static timing.
The shift never captures (``scan_en`` stays 1), so capture paths and the
reset bypass of ``test_mode`` are not exercised. ``fsw_out_valid`` clears on
any cycle in which ``fsw_in_valid`` is low, so the reset check cannot tell
whether ``fsw_rst_n`` acted. The reset check sees the idle reset state only,
and resets in mid-traffic are left to the benches.

==========================
Berneray-PRM specification
==========================

Berneray-PRM is the pixel remapper of one channel of a multibeam mask writer's data path. The chip has 16
such channels, one for each column group of the beam array. The block takes rasterized doses eight pixels
at a time, moves every pixel by its beam's calibrated offset plus the stage error of the moment, and splits
its dose bilinearly onto the four grid points around the place where it lands. The shares are summed in
accumulators held in SRAM. When no later pixel can reach a row, the row is read out, rounded and sent to
the blanker serializer, and its accumulators are cleared.

The block is one flat level named ``prm`` on ASAP7, closed at 1.1 GHz (``clk``, 0.909 ns), with about
50,000 placed cells and ten SRAM macros. The register ring runs on its own 100 MHz clock (``ring_clk``),
asynchronous to the core. The ports and registers, and the outcome of every collision that can be seen at
them, are given in the interface specification. This document gives the design behind them.


Data flow
=========

A row is 512 pixels wide and arrives as 64 beats of eight pixels. Pixel ``j`` of beat ``k`` is column
``8k + j`` and is written by beam ``8k + j``. Rows are grouped into stripes, and a stripe is one pass of
the stage. The metrology interface delivers one stage-error sample for every row.

Every beat goes through one pipeline of 13 stages. The input stage registers the beat and reads the map
word that holds the offsets of its eight beams. Eight remap lanes compute where each pixel lands and its
four shares. The merge crossbar sums the shares bound for one accumulator and steers them to eight bank
pipelines, which add them to the accumulators with a read-modify-write. The retire unit reads the rows
that are complete, rounds them to 10-bit doses and sends them out.

.. table:: Units, one module a file

   ======================================= ================== ============================
   unit                                    module             instances
   ======================================= ================== ============================
   input stage, row and stripe counts      ``prm_input``      1
   trace buffer and interpolator           ``prm_trace``      1
   remap lane                              ``prm_lane``       8
   merge crossbar                          ``prm_merge``      1
   read-modify-write bank pipeline         ``prm_bank``       8
   conflict and stall controller, counters ``prm_stall``      1
   retire unit and output stage            ``prm_retire``     1
   map loader and map select               ``prm_map``        1
   register ring node and crossing         ``prm_ring``       1
   bank macro wrapper                      ``prm_bank_ram``   8
   map macro wrapper                       ``prm_map_ram``    2
   clock gate wrapper                      ``prm_clock_gate`` one for each register bank
   synchronizer                            ``prm_sync``       one for each crossing signal
   reset synchronizer                      ``prm_reset_sync`` 2
   ======================================= ================== ============================

The block is built with eight lanes, one for each pixel of a beat. The requirements accept 6 to 8 lanes,
but a lane takes at most one pixel a cycle, so 7.3 pixels a cycle sustained cannot be reached with fewer
than 8. Eight lanes also come nearest the planned size of about 50,000 cells (see `Sizes and margins`_).
The top module names the count as the parameter ``LANES``, which must stay at 8, because the merge
crossbar and the input stage are written for eight pixels a beat.


Arithmetic
==========

All intermediate values are exact integers and there are exactly two roundings, so the reference model
and the RTL agree bit for bit. Beam offsets ``o`` and trace samples ``s`` are signed 16-bit numbers in
1/4096 pixel, separately for x and y. Sample ``s_r`` is the stage error at the end of row ``r``, and the
error is interpolated linearly from the previous sample to the current one across the row.

For column ``c`` of row ``r`` the displacement on one axis, in units of 2^-21 pixel, is

.. code-block:: text

   D = 512*o + 512*s_prev + (s_cur - s_prev)*c

with ``s_prev = s_(r-1)`` and ``s_cur = s_r``. The first row of a stripe has no earlier sample in its
stripe, so it takes ``s_prev = s_cur`` and is flat. The sum can reach about 2^26 in magnitude and must be
formed in full before it is clamped. For example, ``o = -32768``, ``s_prev = -32768``, ``s_cur = 32767``
and ``c = 511`` give ``D = -66047``, which is not clamped.

If ``D > 2^22`` it is set to ``2^22``, and if ``D < -2^22`` it is set to ``-2^22``. Either case counts once
for its axis (``CLAMP_X`` or ``CLAMP_Y``) for every accepted pixel, whatever its dose. A value of exactly
±2^22 (2 pixels) is not clamped. The displacement is then rounded half-up to 1/16 pixel.

.. code-block:: text

   d  = (D + 2^16) >>> 17      arithmetic shift, d = floor((D + 2^16) / 2^17), -32..32
   di = d >>> 4                whole pixels, -2..2
   f  = d & 15                 sixteenths, 0..15

The pixel lands at column ``c + dxi`` plus ``fx/16`` and at stripe row ``rho + dyi`` plus ``fy/16``, where
``rho`` is the row's place in its stripe. Its dose splits onto four points with the weights below, indexed
``a + 2b``, where ``a`` moves one column east and ``b`` one row down.

.. table:: Bilinear weights, each 0 to 256

   ===== =================== =========== =============
   index weight              column      stripe row
   ===== =================== =========== =============
   0     ``(16-fx)*(16-fy)`` ``c+dxi``   ``rho+dyi``
   1     ``fx*(16-fy)``      ``c+dxi+1`` ``rho+dyi``
   2     ``(16-fx)*fy``      ``c+dxi``   ``rho+dyi+1``
   3     ``fx*fy``           ``c+dxi+1`` ``rho+dyi+1``
   ===== =================== =========== =============

A share is ``(dose*w + 8) >> 4``, which lies in 0 to 4080 (12 bits). A share of zero makes no request and
is never counted. Accumulators are unsigned 16-bit and saturate at 65535. Every share is positive, so the
saturated sum does not depend on the order of the additions. The output dose is ``min(1023, (acc + 8) >> 4)``.

A nonzero share is dropped and counted in ``DROPPED`` when its column lies outside 0 to 511, when its row
lies above the stripe's first row, or when its row lies below the stripe's last row. A share that is out
of bounds in both ways counts once. The last kind is counted when the stripe ends (see
`Rows, stripes and row ids`_).

As an example, take column 100 of stripe row 5 with dose 200, a beam offset of x +0.25 px and y +0.3 px
(1024 and 1229) and samples ``s_prev = (-410, 205)`` and ``s_cur = (-380, 190)``.

.. table:: Worked example

   ====================== ======== =======
   step                   x        y
   ====================== ======== =======
   ``512*o``              524,288  629,248
   ``512*s_prev``         -209,920 104,960
   ``(s_cur - s_prev)*c`` 3,000    -1,500
   ``D``                  317,368  732,708
   ``d``, ``di``, ``f``   2, 0, 2  6, 0, 6
   ====================== ======== =======

The weights are 140, 20, 84 and 12, and the shares are 1750 at (100, 5), 250 at (101, 5), 1050 at
(100, 6) and 150 at (101, 6). They add up to 3200, the dose times 16, so a lone pixel that lands exactly on
a point reads back its own dose.


Rows, stripes and row ids
=========================

The block counts beats. A row is exactly 64 beats, and it ends after the 64th beat whatever the marks say.
A stripe ends with a beat 63 that carries ``pix_stripe_last``. The marks are only checked. A beat counts
once in ``MARK_ERRORS`` if ``pix_row_last`` differs from "this is beat 63". A ``pix_stripe_last`` on another
beat has no effect, so the rasterizer may hold it over the whole last row of a stripe. This is the rule of
release 1.1. Release 1.0 also counted a ``pix_stripe_last`` on any beat but 63 (see `Release 1.1`_).

Each row has a 12-bit row id that runs on across stripes and wraps. It starts at 0 after a core reset and
goes up by 1 after beat 63 of a row, but by 3 after the last row of a stripe. The two ids skipped are the
overhang rows ``R`` and ``R+1`` of a stripe of ``R`` rows, which take the shares that fall below its last
row. The retire unit clears them without output (they are dead rows), and the shares in them count as
dropped. For example, a stripe of three rows takes ids 0, 1 and 2, ids 3 and 4 are its overhang rows, and
the next stripe starts at id 5.

Without the skipped ids, the next stripe's first row would take the id of row ``R`` and with it the
previous stripe's overhang. With every dose at 255 and ``dy`` at +8/16, that row would read 255 instead of
128 (design review S1).

The slot of a row is ``row_id[2:0]``, so the accumulator memory holds eight rows. Two flags travel with
each beat so that the lanes can drop shares above the stripe, ``srow0`` on the stripe's first row and
``srow1`` on its second.

A stripe of ``R`` rows takes exactly ``R`` samples and gives exactly ``R`` output rows, in order. Row ``t``
of a stripe comes out once input row ``t+2`` of the same stripe has left the bank pipelines, or once the
stripe has ended if that comes first. If the input stops in the middle of a stripe, the rows that are not
final yet wait for more input.


Pipeline
========

The pipeline takes one beat a cycle. Stage ``n`` is the set of registers that hold a beat during its
``n``-th cycle in the block. The edge that accepts a beat at the ``pix_*`` port loads stage 1 (edge E0),
and edge ``En`` loads stage ``n+1``.

.. table:: Stages

   ===== ===== ==============================================================================
   stage unit  work in the stage
   ===== ===== ==============================================================================
   1     input beat and tags registered, map word read from the serving map
   2     lane  ``512*o + 512*s_prev + (s_cur - s_prev)*c`` from the registered broadcast
   3     lane  clamp and flag, round half-up to 1/16 pixel
   4     lane  landing point, fractions, four weights
   5     lane  dose times weight, four products
   6     lane  share rounding, drops at the column edges and above the stripe
   7     merge rows touched in each half, pass count, conflict lookahead
   8     merge shares of the current pass routed to the point adders
   9     merge point sums packed into one word update for each bank
   10    bank  compare with the words in flight and the fresh bit, macro read made if neither
   11    bank  old value from the macro, the capture register, a forwarded word or zero
   12    bank  four saturating 16-bit additions
   13    bank  write sent, captured by the macro at edge E13
   ===== ===== ==============================================================================

Pixel-to-bank latency is counted from the edge that accepts a beat to the edge at which the bank macro
captures the last write that the beat causes. Without contention it is 13 cycles, one less than the limit
of 14 against which the metrology trace is timed. A beat of ``n`` passes has its last write captured
``n - 1`` cycles later.

The tags that travel with a beat are its valid bit, the beat index ``k``, the row id, ``row_first``
(``k == 0``), ``row_last`` (``k == 63``), ``stripe_last``, ``srow0`` and ``srow1``. The input stage carries
them to stage 7 and the merge from stage 8 to 13. The exit of a beat's last pass from stage 13 is the event
that the retire unit follows.


Merge and passes
================

The shares of beat ``k`` in row ``r`` reach only columns ``8k-2`` to ``8k+9`` and rows ``r-2`` to ``r+2``,
because a displacement of ``di = 2`` has ``f = 0`` and so a zero share beyond it. The columns are words
``2k-1`` to ``2k+2`` of a row, four consecutive words and so four different banks. Rows of different
parity never share a bank.

The rows of a beat therefore fall into two groups by bank half. Group A holds the relative rows -2, 0
and +2, and group B holds -1 and +1. A row is touched when some kept nonzero share lands in it. The beat
needs ``max(1, touched rows in A, touched rows in B)`` passes, one to three, and pass ``i`` takes the
``i``-th touched row of A and of B in ascending order. Extra passes are the only bank conflict. They are
rare when the eight lanes of a beat land within 1/16 pixel of each other in y.

For example, beams 40 to 43 at dy -0.75 px and beams 44 to 47 at +1.25 px touch rows ``r-1`` to ``r+2``.
Group A has rows 0 and +2 and group B has -1 and +1, so beat 5 takes two passes. Lanes at -2 px, 0 and
+1.5 px in one beat touch rows -2, 0 and +2 of group A and take three passes.

For each pass the merge adds up the shares bound for each point of the 16 columns ``8k-4`` to ``8k+11``,
in both groups. A point gets at most one share from each lane, so a point sum is at most 8 x 4080 and fits
in 15 bits. Stage 9 packs the sums into one update of four points for each bank.

Stage 8 keeps the beat while its extra passes go out, one a cycle. The pass count is taken once, when the
beat moves from stage 7 to stage 8, so a held beat is never counted twice. The beat's clamps and drops
are counted at the same move.

The merge also counts the overhang. For every beat it counts the kept nonzero shares that land on
relative rows +1 and +2. When a stripe's last beat moves into stage 8, the shares of its last row on +1 and
+2, and those of the row before on +2 if the stripe has two rows or more, are added to ``DROPPED``.


Memories
========

.. table:: Macros

   ================= ================================= ===== ====================================================
   memory            macro                             count use
   ================= ================================= ===== ====================================================
   accumulator banks ``fakeregfile_128x64`` (1R1W)     8     eight rows of 512 points, four 16-bit points a word
   calibration maps  ``fakeram7_64x256`` (single port) 2     ping-pong, word ``k`` holds beams ``8k`` to ``8k+7``
   ================= ================================= ===== ====================================================

Point ``p`` of the row with id ``t`` is in word ``w = p/4``, as point ``i = p mod 4`` in bits
``16i+15:16i``. The word lies in bank ``4*t[0] + w[1:0]`` at address ``{t[2:1], w[6:2]}``. For example,
point 300 of row 13 is word 75, in bank 7 at address 82.

Both clock pins of a bank macro are on ``clk``. The pipeline and the retire unit share each bank's read
port, and the pipeline always wins. The design never reads and writes one address at the same edge, and
our macro model returns unknown data if it does.

Each word has a fresh bit, 1,024 flops in all, kept beside its bank. A fresh word reads as zero. An update
of a fresh word takes zero as the old value and makes no macro read, and its write clears the bit. The
retire unit clears a word by setting its fresh bit when it reads the word, so clears take no write slot. A
dead row is cleared by setting the 32 fresh bits of its addresses in each of the four banks of its half,
in one cycle. The core reset sets every fresh bit.

At stage 10 a bank looks for its word among the updates in stages 11, 12 and 13. If the word is in flight
or fresh, no read is made and stage 11 takes the newest value in flight, or zero. Otherwise the macro is
read and its data arrives in stage 11. Stage 12 takes the stage-13 value instead if stage 13 holds the
same word at that point. Every update therefore adds to the last value written to its word.

The data of every pipeline read is captured in the bank's own register in the cycle after the read,
whether or not the pipeline is held, and stage 11 uses that register while it is held. Retire reads return
their data on a separate path and never load it. With one common register, a retire read in the cycle
after a held pipeline read would replace the held beat's data (design review S3). The serving map's read
data is captured the same way, so a hold during stage 1 never loses the map word.

The map macros are single-port. The serving map is read at word ``k`` at the edge that accepts beat ``k``,
and lane ``j`` takes bits ``32j+15:32j`` as its x offset and ``32j+31:32j+16`` as its y offset. The loader
can write the other map at the same time. Both macros keep their contents through either reset.


Stalls
======

Four conditions stop the pipeline, and two kinds of hold carry them out.

.. table:: Holds

   =================== ============= ============== ==================================================================
   condition           hold          registers held detected when
   =================== ============= ============== ==================================================================
   bank conflict       conflict hold stages 1 to 8  a beat of two or three passes enters stage 8
   trace underflow     full hold     stages 1 to 13 a row's first beat enters stage 1 without its sample
   uncleared slot      full hold     stages 1 to 13 a row's first beat enters stage 1 too far ahead of the retire unit
   output backpressure full hold     stages 1 to 13 ``out_valid`` is high and ``out_ready`` low
   =================== ============= ============== ==================================================================

Both holds are flops. The next value of each is computed from the beat that the coming edge will load into
stage 1 (or into stage 8, for the conflict hold) and is registered at that edge. The hold is then in force
in the cycle right after detection, no combinational path joins detection to the clock-gate enables, and
no timing exception is needed on the hold nets. Backpressure is registered from the ports in the same way.
The full hold is replicated by region (lanes, merge, north banks, south banks).

A conflict hold lasts ``n - 1`` cycles for a beat of ``n`` passes. Stages 1 to 8 keep their contents while
stage 8 hands one pass a cycle to stages 9 to 13, which keep moving. Under a full hold no register of
stages 1 to 13 changes, the pipeline makes no bank read or write and the pass counter does not move. The
trace buffer's write side, the retire unit, the output stage and the ring logic are outside every hold,
because the conditions could otherwise never clear.

The valid rule is the same in every stage. A held stage keeps its valid bit. A stage that is not held
loads the valid bit of the stage before it at every edge, so it empties once its beat has moved on and a
beat is never taken twice. Its data registers load only when a beat arrives and the stage is not held, so
an empty pipeline does not toggle. The input stage is ready (``pix_ready``) when the core is out of reset,
neither hold is set, no swap is being applied in the cycle, and none of the last four edges accepted a
stripe's last beat (see `Calibration maps`_).

The trace buffer holds up to four samples that wait for their rows, and it keeps the last sample used as
the previous sample of the next row. A sample is used when its row's first beat moves from stage 1 to
stage 2. The underflow check counts the samples after the coming edge but not one taken at that edge, so a
row's sample must be taken at least one edge before the edge that accepts the row's first beat. A later
sample costs a hold of one cycle or more and does not change the result.

The slot check holds the first beat of row ``g`` in stage 1 while ``(g - retire_row) mod 4096 > 5``, where
``retire_row`` is the next row that the retire unit will retire. Row ``g`` writes rows ``g-2`` to ``g+2``,
and row ``g+2`` uses the slot of row ``g-6``, so every row up to ``g-6`` must have been retired first.


Retire unit and output
======================

The retire unit keeps three flags for each slot, final, dead and endrow (last row of its stripe). It sets
them from the exit events of row-last beats. When the last beat of row ``g`` (stripe row ``rho``) leaves
stage 13, row ``g-2`` becomes final if ``rho >= 2``. If that beat also ends the stripe, row ``g-1`` becomes
final if ``rho >= 1``, row ``g`` becomes final and endrow, and rows ``g+1`` and ``g+2`` become dead.

``retire_row`` starts at 0 after a core reset and visits the row ids in order. A dead row takes one cycle
of clears and the pointer moves on. A final row is read as 32 groups of four words. Group ``m`` is address
``{t[2:1], m}`` in each of the four banks of the row's half, which is words ``4m`` to ``4m+3`` and so
output beats ``2m`` and ``2m+1``. The words of a group can be read in any order and at most two groups are
in flight. A group starts only when the output FIFO has room for its two beats as well as those already on
their way.

The output FIFO has eight entries of one beat. Pixel ``j`` of output beat ``2m + h`` is
``min(1023, (acc + 8) >> 4)`` of point ``16m + 8h + j``, in bits ``10j+9:10j``. ``out_row_last`` is set on
beat 63 of every row and ``out_stripe_last`` on beat 63 of an endrow row. ``ROWS_OUT`` counts a row when
its last beat has been taken.

A stripe ends only when its last beat has left the bank pipelines, and then its last rows become final
with no further input. Row ids run on across stripes, so the slot check compares rows of two stripes
correctly, and it needs only rows at least six back, which are final once the row four back has left the
banks. A first beat held in stage 1 never waits on a row whose completion needs that beat or a later one,
so the slot hold cannot deadlock, at a stripe boundary or elsewhere (design review S4).

Row ``t`` is final once input row ``t+2`` has left the bank pipelines, and its slot is next written by
input row ``t+6``. At full rate that leaves three input rows (192 cycles) less the pipeline depth, about
180 cycles, to read 128 words and send 64 beats, which takes at least 64 cycles at one beat a cycle.


Throughput
==========

At peak the block takes one beat, eight pixels, a cycle. The sustained rate is eight times the accepted
beats divided by the cycles from a stripe's first accepted beat to its last, summed over the stripes of a
run. The requirement is 7.3 pixels a cycle (91% of the lanes), which carries the channel's 8.0 Gpixel/s
at 1.1 GHz.

Cycles are lost to extra passes, slot holds, underflow and backpressure. In the workload the testbench
keeps the trace ahead and ``out_ready`` high, so only the first two remain. The workload's beam offsets
give 24 extra passes in 12,288 beats (0.2%), which alone leaves 7.98 pixels a cycle. To fall below 7.3 the
workload would have to lose 1,178 cycles, about six a row.

Inside a stripe, slot holds stay away as long as the retire unit reads two words a beat. At a stripe
boundary at full rate the block loses about 18 cycles. ``pix_ready`` is low for the four cycles after the
previous stripe's last beat, and the slot check then holds the first beat of each of the next stripe's first
two rows for about seven cycles, because they need the rows three and two before the previous stripe's last
row retired. With a steady offset of x +0.25 px
and y +0.3 px, beat ``k`` of row ``r`` updates words ``2k`` to ``2k+2`` of rows ``r`` and ``r+1``. Row
``r+1`` is touched for the first time, so its words are fresh and need no read. Row ``r`` was written by
row ``r-1``, and one of its three words is still in flight from beat ``k-1``, so the beat makes two reads,
both in the half of row ``r``. Every bank of one half is also written on almost every beat, which is why
clears cannot take write slots and the fresh bits exist (design review R1).

During input row ``r`` the retire unit reads row ``r-3``, which lies in the other half, so its read ports
are free. When the offset points up (negative ``dy``) the pipeline reads the half of row ``r-1`` instead,
which is the half being retired. Its two reads a beat then fall on banks 1 and 2 and on banks 3 and 0 in
turn, so every bank is free at least every other cycle and a group of four words completes every two
cycles. That is two words a cycle, which is the rate the output takes anyway. The retire budget is
therefore met at full input rate with either sign of offset, and the window of about 180 cycles for a row
of 64 output beats leaves a margin of almost three.


Calibration maps
================

Two map macros hold the beam offsets. One serves, the other can be loaded over the ring, and a swap
exchanges them. Map 0 serves after power-up, when both resets are asserted together. The ring address of a map write names map 0 or map 1.
Each 256-bit word is gathered from eight 32-bit writes, one for each beam, and written whole when its last
part arrives. A write to the serving map, or to either map while a swap is pending, is refused (it passes
without ``ack``), and so is a swap while a word is partly gathered.

Map writes and swaps cross from the ring to the core through one FIFO and take effect in ring order. A swap
that reaches the core while a stripe is open becomes pending and takes effect at the edge that accepts the
stripe's last beat, a beat that the old map still serves. The loader writes nothing in that cycle. A swap
that reaches the core with no stripe open (after a core reset, or after a stripe's last beat has been
accepted) takes effect at the next edge, and ``pix_ready`` is low in that cycle, so no beat is accepted
with the old map. Without this rule the map for the first stripe could not be swapped in before the
stripe started (design review S2). ``MAP_STATUS`` shows the serving map and a pending swap.

A swap acknowledged on the ring just before the edge that accepts a stripe's last beat can still be in the
FIFO's synchronizer at that edge, and it reaches the map unit up to four core edges later. The input stage
therefore keeps ``pix_ready`` low for the four cycles after that edge, so such a swap takes effect with no
stripe open and serves the next stripe.


Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is asserted asynchronously into a
two-flop synchronizer in its own domain and released through it. Two plain flops follow the synchronizer,
and their output is the domain's reset, so all other registers see a reset that is asserted and released
on a clock edge (design review S5). These registers use synchronous reset or none, because ASAP7's scan
flops have no asynchronous reset. The same reset gates every ready and valid output of its domain, so no
port takes a transfer while the logic behind it is in reset. The edge counts at the ports are given in the
interface specification.

A core reset clears every valid bit, sets every fresh bit, and empties the trace buffer and the output FIFO.
It clears the counters, the row id and stripe state, and the retire flags and pointer. It keeps the map
macros, the serving map and a pending swap, the ring FIFO with its entries and pointers, and the loader's
partly gathered word. The serving map is control state written over the ring, so a core reset alone must
not change the map that the ring side believes serves. A swap still pending takes effect as soon as the core
leaves reset, since no stripe is then open. While the core is in reset the FIFO's read side pauses, and writes that were
acknowledged before the reset take effect after it (design review S6). Ring frames for core registers pass
without ``ack`` during the reset. The ring node keeps its registers.

A ring reset stops the ring output (``ring_out_valid`` low), resets the ring registers and empties the
ring FIFO on both sides. The core side clears its read pointer and the loader's partly gathered word when
it sees the ring reset, and each side stays in reset until the other side has seen it, so a short pulse
cannot replay old entries. Pixel processing goes on, and the serving map and a pending swap are kept.
Acknowledged writes that are still in the FIFO are lost, which is acceptable because the ring master is
being reset as well.

At power-up both resets are asserted together. For the serving map the core takes the ring domain's
reset through a two-flop synchronizer into ``clk``, so ``rst_n`` must stay low for at least five
``ring_clk`` cycles after ``ring_rst_n`` falls. The core then sees both resets at once, which puts map 0 in
service with no swap pending, and the ring reset empties the FIFO on both sides. Any two resets whose
in-reset periods overlap count as both together in the same way, with the ring's period ending at the
fourth ring edge after ``ring_rst_n`` rises. Near either end of a period the synchronizer leaves up to three
core cycles in which either outcome can occur. The map unit does not use the FIFO's reset handshake for
this, because its level stays up for a few ring cycles after the ring reset has ended. A reset of one
domain alone, including a core reset that does not overlap a ring reset, never changes the serving map.

With ``test_mode`` high a low reset input drives its domain's reset directly, so a tester can reset the
block without counting edges. The release still passes through the synchronizer and the two plain flops.


Clocks and modes
================

.. table:: Clocks

   ============ ======== ====== ===============================================================
   clock        period   domain contents
   ============ ======== ====== ===============================================================
   ``clk``      0.909 ns core   pipeline, trace buffer, retire unit, map loader, FIFO read side
   ``ring_clk`` 10 ns    ring   ring node, registers, mirrors, FIFO write side
   ============ ======== ====== ===============================================================

The two clocks are asynchronous. Four kinds of crossing join them: the command FIFO from ring to core
(Gray pointers, depth 4), the counter snapshot from core to ring (nine counters, the serving map and the
swap state held in the core while a toggle handshake copies them into ring mirrors), single reset bits
through ``prm_sync`` (the core reset into the ring domain, and the ring reset into the core for the serving
map), and the reset handshake between the two sides of the FIFO. Each synchronizer's first flop takes
exactly one signal from the other domain and feeds only the second flop. Multi-bit values cross only as
held data under a synchronized control.

In the functional mode ``func`` both clocks run at their own periods, and ``scan_en`` and ``test_mode`` are
held at 0. In the scan shift mode ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high
and the chains shift.


Clock gating
============

Every register bank with a common load enable is clocked through an integrated clock gate
(``ICGx2_ASAP7_75t_L`` inside ``prm_clock_gate``). The enable of a stage's data registers is "a beat arrives
and the stage is not held", and the gate's test enable is ``scan_en``. Valid bits, the hold flops and the
synchronizers may stay ungated. So may the small control flops, which share no load enable with a data
register: the pointers and counts of the trace buffer and the ring FIFO, the pass counter, the handshake,
map-select and gather flags of the ring node and the map loader, the fresh flags of the retire reads, and
the event and mark flops that have a synchronous reset. At least 90% of the flops must sit behind a gate.

When no beat is in flight no data register is clocked, so during a stage turnaround only the clock tree,
the valid bits, the trace and ring logic and the gates themselves draw power. The standard cells' idle
power must stay within 15% of their power at full load.


Scan
====

Scan uses mux-D flops (``SDFH*``), which replace the plain flops after the floorplan and are stitched by
location after global placement into 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain stays in
one clock domain and never ends on a synchronizer's first stage. The reset synchronizers are left out of
the chains. ``scan_en`` gets its own buffer tree.

Chains are balanced within one flop inside each domain, and no ring chain may be longer than the core
chains. With ``F_core`` and ``F_ring`` flops, the ring takes the smallest number of chains ``n`` for which
``ceil(F_ring / n) <= floor(F_core / (16 - n))``. With the estimate in `Sizes and margins`_ (10,800 and 600
flops) that is one ring chain of 600 flops and 15 core chains of 720, so one load takes 720 shift cycles,
7.2 us at 10 ns.


Floorplan and power
===================

The outline is a rectangle of 1.5:1, wider than tall, filled to 52% by cells and macros after synthesis.
Data flows from west to east. The outline of 190.404 by 126.900 um was fixed at RTL freeze from the frozen
synthesis, with the core rounded up to whole rows and sites, and every release of the 1.1 GHz grade keeps
it (``DIE_WIDTH`` and ``DIE_HEIGHT``), so the synthesized design may fill at most 52% of the core. Scan
flops, taps, repair and hold buffers and the clock tree then add to that, and the placed or routed design
may fill at most 60% of the core.

The pins were placed by region at RTL freeze. The pin placer also weighs the netlist, so after a change of
the RTL it would move some. The floorplan stage therefore places every signal pin again from
``flow/pins.tcl`` after the placer has run. ``make pin-table`` wrote that table with
``flow/pin_table.tcl`` from release 1.0's floorplan as built at commit 1cf2d68.

.. table:: Pins

   ===== =============================================================================== ====
   edge  ports                                                                           pins
   ===== =============================================================================== ====
   west  ``pix_*``, between the two map macros                                           68
   east  ``out_*``                                                                       84
   north ``trace_*``                                                                     34
   south ``ring_*``, ``scan_*``, ``test_mode``, with ``clk`` and ``rst_n`` at the centre 144
   ===== =============================================================================== ====

.. table:: Regions

   ========================================== =============================================================================
   unit                                       place
   ========================================== =============================================================================
   map macros                                 north-west and south-west corners, mirrored so that their pins face east
   input stage and map select                 west centre, between the map macros
   trace buffer and interpolator              north centre, under the trace pins
   lanes 0 to 7                               a column west of centre, lane 0 at the north
   merge crossbar                             centre, beside the lanes
   bank macros                                east of centre in two rows of four, banks 0 to 3 (even rows) in the north row
   bank logic                                 at the pin edge of its own macro, with a halo and a channel there
   retire unit and output stage               between the bank array and the east edge
   ring node, map loader, reset synchronizers south, under the ring pins
   ========================================== =============================================================================

Both macros have their pins on the west edge of their LEF views. The map macros are therefore mirrored
about the y axis, and each bank macro is oriented so that its pin edge faces its own bank logic. No macro
is turned upside down. ``clk`` and ``rst_n`` lie within 3 um of the centre of the south edge.

Rows are cut back by a halo around every macro, in which no cell may stand. Along each pin edge a
placement blockage as wide as two halos keeps the pins reachable, and only the taps and end caps of the
cut rows may stand in it.

Signals are routed on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, M7 straps for the
via stack, and an M8 and M9 mesh that carries power only. The macros' M4 supply pins are joined by M5
straps over them. The block is fed only at bump points on its M9 straps, on a 50 um pitch for each rail.
The M8 straps are placed from the bump map, so that every bump stands on a crossing of an M8 and an M9
strap of its own net and its current reaches M8 through a via array right under it.

Static IR drop must stay within 3% of each rail, about 19 mV at the SS supply of 0.63 V. The block is one
level fed directly at its bumps, so it takes the whole 3%. The analysis takes 2.0 mW for each bank macro
and 3.0 mW for each map macro, 22 mW in all (35 mA at 0.63 V), and the standard cells' power from the
workload's activity.


Spare cells
===========

The layout carries spare cells so that a late fix can be made in metal alone. They stand in 18 groups,
each beside the logic it would serve, and go in after the scan swap and before global placement, so that
placement, the clock tree, routing and fill work around them from the start. After global placement every
group moves to the densest spot of the registers that it serves, and is fixed there. Every input of a group is
tied low through the group's own tie cell, and every output is left open. A fix moves a spare's inputs
from the tie net to its logic and routes its output. A constant 1 comes from a spare inverter on the tie
net.

.. table:: Kit of one group

   ===================================== ======== =========================================================
   cell                                  in group use
   ===================================== ======== =========================================================
   ``INVx2_ASAP7_75t_R``                 4        inversions, a constant 1, the select of a multiplexer
   ``BUFx2_ASAP7_75t_R``                 2        a long wire or a larger load after a fix
   ``BUFx4_ASAP7_75t_R``                 1        as above, for a net of high fanout
   ``NAND2x1_ASAP7_75t_R``               4        general logic, an extra term in an enable
   ``NOR2x1_ASAP7_75t_R``                4        general logic, an extra term in a hold or clear
   ``AOI21x1``, ``OAI21x1`` (RVT)        2 each   a condition widened or qualified in one cell
   ``AOI22x1``, ``OAI22x1`` (RVT)        2 and 1  two product or sum terms in one cell
   ``AO22x1_ASAP7_75t_R``                2        a two-input multiplexer, with an inverter on its select
   ``XOR2x1_ASAP7_75t_R``                1        a bit of a count or a compare
   ``SDFHx1_ASAP7_75t_R``                2        a new register bit, the scan flop that the design uses
   ``ICGx2_ASAP7_75t_L``                 1        a clock gate for a new register bank
   ``TIELOx1_ASAP7_75t_L``               1        holds every input of the group low
   ===================================== ======== =========================================================

ASAP7 has no two-input multiplexer cell, so ``AO22x1`` with an inverter stands in for one, as in the
synthesized multiplexers. A group holds 29 cells in 3.57 um2 of cell area.

.. table:: Number of spare cells

   =============== ========= ===================================================================
   item            value     derivation
   =============== ========= ===================================================================
   placed cells    53,335    the routed design without spares, signoff-03 and signoff-04
   target          about 533 1% of the placed cells
   groups          18        input, trace, retire and ring one each, lanes 4, merge 2, banks 8
   spare cells     522       18 groups of 29, 0.98% of the placed cells
   area            64.3 um2  0.27% of the core
   =============== ========= ===================================================================

Each group stands where the placed design has the registers of its unit. Its cells are spread over eight
rows, 1.35 um apart in a row, about 5 by 2.2 um in all, so that the placer fills the gaps with that logic.
The global router's gcell is 0.57 um, and every group must have at least four registers of its unit within
two gcells (1.14 um) of its outline.

.. table:: Groups

   ======================== ============================================================ ============
   group                    place                                                        registers
   ======================== ============================================================ ============
   ``input``                west edge between the map macros, mid-way along the pixel    ``u_input``
                            pins
   ``trace``                10 um east of the north map's pin strip, 9 um below the core ``u_trace``
                            top
   ``lanes0`` to ``lanes3`` 30% of the way from the map pin strips to the bank array, at ``g_lane``
                            90, 70, 50 and 30% of the core height
   ``merge0``, ``merge1``   12 um west of the bank array, at a quarter and at three      ``u_merge``
                            quarters of its height
   ``bank0`` to ``bank7``   2 um outside the pin-edge keep-out of the bank's macro, at   ``g_bank``
                            the macro's middle
   ``retire``               mid-way between the bank array and the east core edge, level ``u_retire``
                            with the array's bottom
   ``ring``                 under the middle of the ring pins, 7 um above the core's     ``u_ring``
                            south edge
   ======================== ============================================================ ============

Two units are not placed in their regions of the floorplan, both in signoff-04 and in spares-01. The
placer draws the trace buffer to the lanes, beside the north map, and fills the south-east corner with the
retire unit's output entries, so their groups stand there. It also moves most registers of banks 3 and 5
away from their macros, those of bank 3 to the east of its macro and those of bank 5 below the array. The
group at bank 3's pin edge therefore stands among bank 2's pipeline and the retire unit, and the one at bank
5's pin edge among bank 4's pipeline. The bank groups serve the bank pipelines together, and a fix in bank
3 or 5 takes the nearest bank group.

Spares are placed fixed, and they and their tie nets are marked so that repair neither sizes nor buffers
them. The clock pins of the spare flops and the clock gate are tied low, so the tree builder does not see
them. The spare flops take no scan chain, because an unused flop in a chain would only add a shift cycle
and a hold path. They are left out by name (``spare_*``), like the reset synchronizers, and a fix that puts
one to use stitches it into a chain of its clock domain. The spares count in the utilization.

A spare is used once a fix has rewired it, so that its output drives a load or one of its inputs has
left the tie net of its group. The scan pins of a spare flop, and scan inputs that it feeds, do not count,
because a flop that only sits in a chain does nothing for the design. A used spare still counts in its
group, which must stay complete. It must have every input on a driven net and drive a load, and a used
flop or clock gate must take a clock. The checks treat it as part of the design, so it counts in the Vt
and gating shares and a used flop must be on a chain. A tie cell counts as used while it holds an input
of a used spare or of the design low. The floorplan check names each used spare with the function that
it took, which is its cell's function with the tied inputs held low (for example ``AO22x1`` with B1 and
B2 tied is an AND2 of A1 and A2). Unused spares count in neither share.



Release 1.1
===========

Release 1.1 differs from release 1.0 in two things that can be seen at the ports. A ``pix_stripe_last``
on a beat other than 63 no longer counts in ``MARK_ERRORS``, and ``ID`` reads 0x5052_4D02. Its outline,
pins, supply mesh and bumps are release 1.0's, so either fits the same slot on the chip.

The RTL, model and testbench of release 1.0 stay in ``rtl/``, ``model/`` and ``tb/``. Release 1.1's sources
are patches in ``eco/``. ``make eco-src`` applies them to a copy in ``build/eco/src``, which
``eco/design.json`` names, and regenerates the cases there from the patched model. The RTL patch changes
two lines:

.. code-block:: verilog

   wire marks_wrong = pix_row_last ^ beat_last;      // prm_input.v, release 1.0 also has | (pix_stripe_last & ~beat_last)
   localparam [31:0] BLOCK_ID = 32'h5052_4D02;       // prm_ring.v, release 1.0 has 32'h5052_4D01

Building both releases
----------------------

Release 1.1 is laid out from its patched sources by release 1.0's stages, settings and constraints, in
``build/eco``. Every stage and check is reached as ``make NAME-eco1``, and ``make eco`` builds the layout.
``make signoff`` builds release 1.0 from its RTL and signs it off with ``signoff/prm.toml``, then does the
same for release 1.1 with ``signoff/prm_eco1.toml``. That configuration has the same locked limits, the
patched RTL and bench, and a frozen check that holds the ports, pins, pin order, outline and the M8 and M9
supply mesh to release 1.0's final DEF. ``make handoff`` writes release 1.1's views to ``build/handoff``
and ``make handoff-1.0`` release 1.0's to ``build/handoff-1.0``.

The spare cells let a later fix be made in metal alone. The scripts that made release 1.1 that way, as a
change of release 1.0's routed database, stay in ``eco/`` (``eco1.tcl``, ``endpoints.tcl``, ``rerouted.py``
and ``picture.tcl``) with ``tools/eco_cones.py``, outside the build. They run at commit 1cf2d68, and
runs/eco1-01.rst records them.


Release 1.2: the 1,250 MHz grade
=================================

Release 1.2 adds a second speed grade of the block, with the core clock at 1.25 GHz (0.800 ns) for a
channel of 9.1 Gpixel/s at 7.3 pixels a cycle. The grade has release 1.1's function bit for bit, with the
same ports, registers, ``ID`` (0x5052_4D02) and results. It also has the same outline of 190.404 by 126.900
um, the same pins at the same places and in the same order, and the same M8 and M9 mesh and bump map. A
chip top can therefore place either grade in one slot and feed it from one clock tree. Releases 1.0 and
1.1 stay as they are.

.. table:: Targets of the two grades

   ======================================== ============================ =================================
   target                                   1.1 GHz grade                1,250 MHz grade
   ======================================== ============================ =================================
   ``clk`` period                           0.909 ns                     0.800 ns
   setup corner                             SS, 0.63 V, 100 C            the same
   derates                                  5% on cells and nets, 10%    the same
                                            on the macros
   hold corners                             SS and FF                    the same
   uncertainty                              27 ps setup, 8 ps hold       the same
   port budgets                             pixels and ``out_ready``     the same, in nanoseconds
                                            410 ps, trace 500 ps,
                                            outputs 365 ps, ring 5 ns,
                                            every port 5 ns in shift
   ``rst_n`` and crossing bounds            909 ps                       800 ps, from the clock's period
   ``ring_rst_n`` bound                     10 ns                        the same
   mean clock arrival at core registers     the reference                within 5 ps at SS and at FF
   starting utilization                     51 to 52% of the core        at most 52% of the same core
   IR drop, per rail                        3%, with 2.0 mW a bank       3%, with 2.28 mW a bank macro
                                            macro and 3.0 mW a map macro and 3.41 mW a map macro
   ======================================== ============================ =================================

The other targets are the 1.1 GHz grade's. SLVT stays at most 35% of the cells, idle standard-cell power
at most 15% of full load, and at least 90% of the flops gated. Pixel-to-bank latency is at most 14
cycles, and the workload runs at 7.3 pixels a cycle or more, 91% of one pixel a lane. The stall and
broadcast nets have no timing exception, signals stay on M1 to M7, and there are 16 scan chains and the
same spare cells, with ``LANES`` = 8. The port budgets stay in nanoseconds, since the neighbours of the
block do not get faster with its clock, so the logic next to the ports keeps 390 ps, 300 ps and 435 ps
less the clock's arrival, as in the 1.1 GHz grade.

Sources and constraints
-----------------------

The grade's RTL is release 1.1's patched copy, copied again into ``build/grade_1250/src`` so that a patch of
the grade's own (``grade_1250/*.patch``) could be applied there. None was needed, and the grade's RTL is
release 1.1's. ``grade_1250/design.json`` names that copy and release 1.1's patched bench, which runs at
0.800 ns.

The functional constraints of the grade (``constraints/prm_1250_func.sdc``) are release 1.1's with the
clock at 800 ps. Every figure that stands for one core period is taken from the clock as defined
(``get_property [get_clocks clk] period``), namely the bound on ``rst_n`` to the synchronizers and the
bounds of the ring crossing in both directions (review G1). The ``ring_rst_n`` bound is one ring period in
the same way. Scan shift runs at 10 ns in both grades, and the grade keeps the shift constraints of the
1.1 GHz grade, which hold no core period.

The project's constraints check reads the functional SDC as the timer reads it. It fails unless every
reset and crossing bound equals the period of its clock, and, for the grade, unless the core period
appears only where ``clk`` is created. The grade's sign-off configuration plants a bound typed as 909 ps
as a fault, which the sign-off's own timing cannot see because it only loosens a path, and the check
catches it.

Closing the clock
-----------------

The plan's means, cheapest first, were threshold voltage and sizing on the failing cones, then the late
launch clock of the broadcast registers, and the RTL last. Release 1.1's layout timed at 0.800 ns misses
by 63 ps on register paths, 33 ps into the bank macros and 7 ps at ``pix_valid`` (run start-1250). The
worst paths were already half LVT and half SLVT, so a Vt swap alone could not close them.

Synthesis closes most of it. At the release's medium effort and 800 ps it builds faster adders in
12,151.7 um2 of cells and macros, 52.27% of the core, over the starting utilization (review G3). At high
effort it builds 44,757 cells in 12,028.3 um2, less than release 1.1's synthesis, and meets 800 ps by its
own estimate. The grade is synthesized so, and its cells and macros fill 51.75% of the core at the start.
The repair steps of the layout then close the clock with threshold voltage and sizing. SLVT rises from
6.0% of the synthesized cells to 9.9% of the routed ones, and the cell area by 0.3% over release 1.1's
(run timing-1250). The broadcast
registers and the RTL were not touched, and no stage boundary, stall or broadcast moved, so no part of
the design needed a new review.

.. table:: Layout settings of the grade (``flow/config_1250.mk``)

   ========================= ================================================================================
   setting                   reason
   ========================= ================================================================================
   outline and pin table     the 1.1 GHz grade's (section Floorplan and power), and every signal pin also
                             taken from release 1.0's final DEF
   skew bound 40 ps          5% of 800 ps, the window that sign-off gives port registers around the mean
   clock pin buffers         a buffer beside each clock pin drives the trunk to its tree's root, so that
                             the timing model's clock pins carry one small input, not the trunk
   clock root sized          the mean clock arrival within 5 ps of release 1.1's (review G2)
   hold repair after routing one round of the router's hold repair on extracted parasitics, since the flow's
                             repair on estimated wires left a scan input's shift path at -1.2 ps at FF
   ========================= ================================================================================

The clock root of the 1.1 GHz grade, a ``BUFx16f``, took 37.6 ps in the grade's tree against 32.5 ps in
release 1.1's at SS, because it drives a heavier first level, and left the mean arrival 6.2 ps late. The
grade's tree therefore starts from a ``BUFx24`` root, and the clock tree stage then sizes the root
together with the buffer at the ``clk`` pin, with a stage in front of the root if need be, until the
mean arrival by the stage's own estimate lies within 5 ps of release 1.1's at both corners. The buffers
at the clock pins are there for the hand-off views: a timing model puts the load of the wire from a
pin to the first cell on that pin as one lumped load, which a chip top's driver drives more slowly than
the block's resistive wire, so a model whose clock pin carries the trunk into the die comes out kinder
than the block at every port of that clock (up to 1.5 ps at ``ring_clk``'s 9.9 fF in signoff-14). Release 1.1's own clock tree stage writes its mean by the same estimate
to ``build/eco/flow/reports/clock_mean.txt``, which the grade's stage reads, so the grade's layout comes
after release 1.1's. The project's clock arrival check measures both grades from their final layouts
with parasitics of the same kind. It also shows that the check fails on a copy of the grade whose root is
a leaf buffer.

Spare cells and groups are the 1.1 GHz grade's (section Spare cells), and they follow the placement.

The closure runs are recorded in closure-1250, and what limits the grade's clock and hold margin in
timing-1250.

The bench at 0.800 ns
---------------------

The grade runs release 1.1's testbench. At 0.800 ns its ``reset_ring`` run first failed, although the
design did nothing wrong (run bench-1250). The bench took the count of ring resets when each map word
started and compared it only at the start of an attempt, so a reset in the last 30 ns of a word's
110 ns attempt went unseen. Whether the run failed depended on where the core period put the reset.
The bench was then corrected for all three configurations, as section Verification describes, and its
twelve runs pass on the grade's RTL at every 0.01 ns from 0.70 to 1.00 ns.

Building the grade
------------------

``make final-1250`` builds the grade's layout in ``build/grade_1250`` (synthesis, layout and GDS), and
every stage and check of the flow is reached as ``make NAME-1250``. ``make signoff-1250`` builds release
1.0's and release 1.1's layouts first, since the frozen check starts from release 1.0's final DEF and the
clock arrival check compares with release 1.1's, then signs the grade off with ``signoff/prm_1250.toml``
and runs the project's own checks on it. ``make handoff-1250`` writes the grade's views to
``build/handoff-1250``, and ``make top-check-1250`` reads them as a chip top does.

Release 1.3: the low-power build
================================

Release 1.3 is a low-power build of the 1.1 GHz grade, for a chip whose sixteen channels run close to
their thermal budget. It has release 1.1's function bit for bit, with the same ports, registers,
counters, ``ID`` (0x5052_4D02) and results, and it fits the same slot: the outline of 190.404 by 126.900
um, the pins at the same places and in the same order, the same M8 and M9 mesh and bump map, and the
same clock insertion delay within 5 ps. Releases 1.0, 1.1 and 1.2 stay as they are.

.. table:: Targets of the low-power build

   ============================================= =====================================================
   target                                        limit
   ============================================= =====================================================
   standard-cell power (``power_mw`` less        10.38 mW, 85% of release 1.1's 12.21 mW, on the whole
   ``macro_power_mw``)                           ``test=workload`` run in ``func`` at TT with extracted
                                                 parasitics
   mean clock arrival at the core registers      within 5 ps of release 1.1's at SS and FF (222.45 and
                                                 131.22 ps), after the clock tree stage and at sign-off
   clock slew at the register clock pins         60 ps at TT
   starting utilization                          at most 52% of the same core
   every other target                            the 1.1 GHz grade's
   ============================================= =====================================================

The power figure is sign-off's. The limits file fixes its run, mode and corner, since the SS corner alone
would scale it by about 0.81 (review L3).

Power budget of release 1.1
---------------------------

The budget below comes from the sign-off command's report of every instance on release 1.1's layout,
grouped by ``tests/power/budget.py`` (run power-01). The clock network is traced from the clock ports
through buffers and gates, and a net's switching power is booked to the cell that drives it. Leakage,
0.05 mW in all, is left out of the two columns but counted in the totals.

.. table:: Release 1.1 by cell group, mW

   ============================== ======= ======== ========= =======
   cells                          count   internal switching total
   ============================== ======= ======== ========= =======
   scan flops                     11,153  4.81     0.57      5.39
   leaf clock buffers             1,025   0.94     1.28      2.23
   upper clock buffers            233     0.71     0.81      1.53
   clock gates                    188     0.15     0.07      0.23
   repair buffers and inverters   2,429   0.07     0.38      0.45
   hold buffers                   3,813   0.04     0.07      0.11
   other logic                    34,618  0.94     1.31      2.29
   all standard cells                     7.66     4.50      12.21
   ============================== ======= ======== ========= =======

The clock network (leaf and upper buffers and gates) takes 3.98 mW and the flops 5.39 mW. A leaf buffer
drives 10.9 flops on average, 120 buffers head gated subtrees, and six of the 188 gates drive their
flops directly. By unit, the lanes' 2,080 flops take 1.91 mW, the merge's 1,767 flops 1.31 mW and the
banks' 4,256 flops 1.27 mW. Most of a leaf's switching power is the flops' own clock pins, about 0.49 fF
each, which no tree removes, so the flops need means of their own (review L1).

Means
-----

The RTL changes come first, because they change the flops and so the tree. Each mean is listed with the
plan's estimate and the saving measured in the runs of this release (power-02).

.. table:: Means, with the plan's estimates and the groups that they moved, release 1.1 to lp-4, mW

   ======================================= ========== ================================================
   mean                                    estimate   measured
   ======================================= ========== ================================================
   lanes: stages 4 to 6 not clocked for a  0.6 to 0.9 lane flops 1.91 to 1.53, lane logic 1.06 to 0.84
   pixel of zero dose
   merge: share registers behind their     0.2 to 0.4 merge flops 1.31 to 1.17
   request bit
   clock tree: no head buffers, larger     0.8 to 1.1 clock network 3.98 to 2.71, of which 0.23 to
   clusters, smallest buffers, gates at               0.46 in the gates, which now drive leaves and
   their flops                                        flops
   sizing and threshold voltage after      0.1 to 0.3 one round of 7 um2, not measured apart
   routing, synthesis for area                        (recovery); other logic 2.29 to 2.02 (mostly
                                                      synthesis at high effort)
   ======================================= ========== ================================================

Lanes. A pixel of zero dose makes no share. In the build each lane carries a live bit, set at stage 3
from the dose of stage 2, and the data registers of stages 4 to 6 have gates of their own whose enables
also take the live bit (``v3 & live3 & ~held`` and so on). The live bit and the clamp flags stay on the
stage gates, which open for every accepted pixel, because ``CLAMP_X`` and ``CLAMP_Y`` count every pixel
whatever its dose. For a pixel of zero dose the share registers of stage 6 still hold an earlier
pixel's shares, so stage 7 zeroes its shares and counts none of them as dropped when its live bit is
low. Its ``l7_dxi`` and ``l7_dyi`` then keep an earlier pixel's offsets, which the merge reads only
together with nonzero shares. In the workload 47% of the pixels have zero dose, which is what this
saving rests on.

Merge. Stage 8 takes each lane's shares in two row groups of two shares. A group makes a request when
one of its shares is nonzero, and its share registers load only then, behind a gate of their own. A
request bit for each group loads with the rest of stage 8, and a group without a request takes part in
no pass, so shares that were not loaded never reach the sums.

Both changes touch only gate enables, the valid bits that feed them, and the two places where those
bits keep a register that was not loaded out of the results. The stall and the broadcast stay registered
at their source, so no combinational path joins detection to an enable, and pixel-to-bank latency stays
13 cycles. The sources are release 1.1's with the lane and merge modules of ``lp/rtl`` in place of their
own (``make lp-src``), so releases 1.0 to 1.2 are unaffected. The change was reviewed like the plan
before it was built (review P1 to P8). ``make lp-proof`` proves the build's RTL equal to release 1.1's
in every cycle after a core reset, at the outputs and at the pins of the units that the build leaves
alone. Its induction relates the registers that the build loads less often to release 1.1's through
the valid, live and request bits above, so the stale offsets of a pixel of zero dose (review P1) need
not match. ``make lp-proof-bad`` shows both faults of the build not equivalent.

Clock tree
----------

The build keeps the 1.1 GHz grade's tree builder and skew bound of 45 ps, and changes what the tree is
made of (``flow/config_lp.mk``, ``flow/gate_leaves.tcl``).

.. table:: Clock tree of the build

   ================================ ===================================================================
   setting                          reason
   ================================ ===================================================================
   gates at the centre of their     before the tree is built, each clock gate moves to the centre of the
   flops                            clock pins that it drives, so its leaves hang close around it
   clusters of up to 64 flops       the diameter, not the count, bounded release 1.1's clusters of 32
   within 60 um                     (review L4); with up to 48 a leaf, the placement of the mended RTL
                                    needed 507 leaves in the derivative, against 435 with 64
   leaf slew of 70 ps at SS         about 51 ps at TT after routing, against the limit of 60 ps
   ``BUFx4``, ``BUFx8``,            the smallest buffers that hold that slew; ``BUFx16f`` heads are gone
   ``BUFx12f``
   no head buffers                  a gate with up to 16 leaves drives them itself, and a gate with a
                                    single leaf of up to 24 flops drives the flops, sized by load up to
                                    ``ICGx5``; the trees are then evened out again
   clock pin buffers                a buffer beside each clock pin drives the trunk to its tree's root,
                                    as in the 1,250 MHz grade
   root sized, with the ``clk``     the mean arrival at the core registers is put back to the 1.1 GHz
   pin's buffer and a stage if      grade's (review L2)
   needed
   ================================ ===================================================================

A gate drives a weaker edge than a leaf buffer of its size. An ``ICGx5`` driving 32 flops gave 62.8 ps
at TT on lp-2, so a gate takes at most 24 flops: up to 4 as an ``ICGx2``, 12 as an ``ICGx3``, 16 as an
``ICGx4`` and 24 as an ``ICGx5``. The clock tree stage measures the mean arrival with its own estimate
and stops if it lies over 5 ps from release 1.1's by the same estimate, which release 1.1's clock tree
stage writes for it, as for the 1,250 MHz grade. Taking the heads off makes the tree earlier, and the
root and the buffer at the ``clk`` pin, sized together, then add the delay back. A cell adds about twice
as much delay at SS as at FF, so where no pair of sizes comes within 1.25 ps at both corners, the stage
puts one more buffer in front of the root and sizes it with the root. The project's clock arrival check compares the final layout with release 1.1's, and
``make clock-slew-lp`` reads the largest register clock slew at TT after the clock tree stage and on
the final layout, and stops over 55 ps.

Power recovery and synthesis
----------------------------

The build is synthesized at high effort for area at 0.909 ns, which gives 43,406 cells in 11,907.7 um2
of cells and macros, 3.7% fewer cells than at medium effort. A power recovery stage (``flow/power.tcl``)
runs on the routed layout before the final stage. It keeps the repeaters of the hold flops and the
broadcast registers at their sizes, then lets one round of the router's repair give the slack over the
flow's 10 ps setup and hold margins to smaller cells, routes and extracts the nets that changed, and
then gives combinational SLVT cells off the clock network their LVT twin, which has the same footprint
and leaks a tenth as much. It swaps one cell at a time, from the largest setup slack down, and keeps a
swap only where the paths through the cell still have 30 ps; a swap of many cells at once gave up setup
slack that a single pin's slack did not foretell (run power-02, and a counter chain that lost 39 ps in
run views-02). The stage stops if any scene falls under 5 ps of setup or 3 ps of hold. The buffer at
the ``clk`` pin charges the trunk that the chip top's driver charged before, about 5 uW, and the swap
took the build's standard cells from 10.384 to 10.340 mW (run views-02).

The build allows one gcell edge over the reserve for detailed routing in its final global route. In the
signed-off layout it is an edge on M4 at the west edge of bank 3, one track over the reserve, where the
macro's read data leaves its pins for the capture registers. Release 1.0 and the 1,250 MHz grade are
tightest there too, within one gcell. The detailed router clears it, and the sign-off routing and DRC
checks judge the result.

Building the build
------------------

``make final-lp`` builds the layout in ``build/lp``, and every stage and check is reached as
``make NAME-lp``. ``make signoff-lp`` builds release 1.0's and release 1.1's layouts first, since the frozen
check starts from release 1.0's final DEF and the clock arrival check compares with release 1.1's, then
signs the build off with ``signoff/prm_lp.toml`` and runs the project's own checks on it.
``make handoff-lp`` writes its views to ``build/handoff-lp``, ``make top-check-lp`` reads them as a chip
top does, and ``make lef-pins-lp`` compares the abstract's pins with release 1.1's. The runs are recorded
in power-01 (release 1.1's budget), power-02 (the build's layouts) and signoff-10 (the release).

Release 1.4: the portrait derivative
====================================

Release 1.4 is the low-power build of release 1.3 in a slot of another shape, for a chip whose sixteen
channels stand in one row across the die, between the rasterizers on its north side and the blanker
serializers on its south side. Each channel's slot is taller than wide, the data flow from north to south,
and neighbouring channels abut on their east and west edges. The derivative has the build's RTL,
netlist, function, clocks, modes, port budgets and power limit. Its outline, pins, supply mesh and bump
map are its own, so it is no drop-in for releases 1.0 to 1.3, and its clock insertion delay is given to
the new chip top in the integration notes. Releases 1.0 to 1.3 are built as before, with the same final
layouts.

.. table:: Targets of the derivative

   ============================== =====================================================================
   target                         limit
   ============================== =====================================================================
   outline                        height 1.5 times the width within a row, width a multiple of 1.728 um,
                                  at most 24,162.3 um2
   starting utilization           51.5 to 52% by the flow's own measure
   pins                           by edge as in the table below, each ``ring_out_*`` pin at the height and
                                  on the layer of its ``ring_in_*`` partner, no other pin on the east or
                                  west edge
   standard-cell power            10.38 mW on the whole ``test=workload`` run in ``func`` at TT, as for
                                  the low-power build
   IR drop                        3% per rail at sign-off, and estimated at other offsets of the chip's
                                  50 um bump grid
   every other target             the 1.1 GHz grade's
   ============================== =====================================================================

Outline and pins
----------------

The width is a multiple of 1.728 um, the least common multiple of the site width and the M3, M5 and M7
pitches, so that every channel of a row keeps its pins and tracks on the chip top's grid (review O3). The
floorplan stage sums the master areas of the linked netlist, 12,030.7 um2 with the macros, makes the die
1.5 times as tall as wide in whole rows, and widens it in steps of 1.728 um until that area fills at most
52% of the core (review O2). This gives a die of 126.144 by 189.270 um (73 steps, 693 rows) and a core of
123.984 by 187.110 um at 51.86%. One step narrower would be 53.3%.

.. table:: Pins of the derivative

   ===== ======================================================================================== ====
   edge  ports                                                                                    pins
   ===== ======================================================================================== ====
   north ``pix_*`` (west part) and ``trace_*`` (east part), between the map macros' pin strips    102
   south ``ring_clk``, ``ring_rst_n`` and ``ring_node_id`` at the west end, ``clk`` and ``rst_n``  126
         within 2 um of the centre, ``out_*``, ``scan_*`` and ``test_mode``
   west  ``ring_in_*``, on M4 from 3.024 um up, eight tracks (0.384 um) apart                     51
   east  ``ring_out_*``, each at the height of its ``ring_in_*`` partner, on M4                   51
   ===== ======================================================================================== ====

Only the ring's frame fields cross an abutted edge, because the seam between two channels has no width
and the chip top cannot reach a pin there except through its partner (review O1). The ring's clock, reset
and node number, which differs from channel to channel, therefore enter on the south edge. The floorplan
stage places each ``ring_in_*`` pin and its ``ring_out_*`` partner together, and the other pins by region.

Regions and macros
------------------

.. table:: Regions of the derivative, with the places of the signed-off layout

   ========================================== ========================================================
   unit                                       place
   ========================================== ========================================================
   map macros                                 north-west and north-east corners, pins facing the centre
   input stage and map select                 north centre, under the pixel pins
   trace buffer and interpolator              north centre, east of the input stage, under the trace pins
   lanes 0 to 7                               a row across the die under the maps (y 109 to 143 um)
   merge crossbar                             under the lanes (y 75 to 113 um)
   bank macros                                two rows of four across the middle of the width, the north
                                              row's top at half the core's height
   retire unit and output stage               between the bank array and the south edge (y 10 to 31 um)
   ring frame registers, reset synchronizers  south-west corner, beside the ring pins
   ring FIFO, status snapshots and mirrors    north centre, beside the map loader
   ========================================== ========================================================

Both macros have their pins on the west edge of their views. The north-west map is mirrored so that its
pins face east, and the north-east map keeps its orientation, so that both face the input stage between
them. The north-east map stands 24 nm west of the core's edge, so that the first M5 track inside its pin
edge lies as far in as at the other map. The bank array keeps the 1.1 GHz grade's pairs of macros facing
a channel of 18.74 um, and the map select's 512 cells stand in a band between the maps' pin strips.

The placer drew the ring unit's FIFO, snapshots and mirrors, about 800 flops, north to the map loader and
to the units whose status they mirror, while the frame registers stay at their pins. That is kept: those
registers meet the frame registers only once a ring cycle of 10 ns (runs floorplan-portrait).

Supply grid and bumps
---------------------

The grid keeps the 1.1 GHz grade's layers, widths and pitches. Its M8 and M9 mesh is fed by a bump map of
its own, ``signoff/prm_portrait.bumps.toml``, which the grid stage and the sign-off configuration both
read: VDD from (6, 6) um and VSS from (31, 31) um, 50 um apart for each rail, twelve VDD and eight VSS
bumps. The grid stage places the M8 and M9 straps through the bumps and checks that every bump stands on
a via array of its own net. The M8 straps run to the east and west edges of the die, where those of
neighbouring channels meet net to net.

In a row of channels 126.144 um apart, the chip's bump grid falls at a different place on each channel,
26.144 um further in x on each. ``make ir-offsets-portrait`` therefore estimates the static drop with the
bump grid moved by the four half-pitch offsets and by those of the sixteen channels. It scales the flow's
own vectorless power to the sign-off total, puts one 16 um pad on the straps of its net under each bump,
and reports each offset against the drop of the own map by the same estimate. It is an estimate and no
sign-off figure.

Clock tree
----------

The derivative keeps the low-power build's tree settings (section Release 1.3), with three differences.
Its root and its ``clk`` pin's buffer, a ``BUFx4``, are not sized to another release's mean arrival, since
the derivative is no drop-in. A gate drives
its flops without a head buffer only where they lie within 50 um, half the perimeter of their box, because
the input stage's counters spread over 17 by 46 um beside the lanes, and one ``ICGx5`` driving 24 of them
gave 56.7 ps at TT after the clock tree stage, over the project's stop at 55 ps. And every port keeps its
buffer beside its pin through every repair (``PORT_BUFFERS_KEPT``): the ring pins lie low on the west
and east edges, far from the ring registers, and repair had left ``ring_in_data[6]``'s first cell 88 um
from its pin, a wire that the timing model holds as a lumped load on its pin, 2.1 ps kinder than the
block at hold (run views-02). The buffers at the clock pins and the threshold voltage swap are the
build's.

Checks and building
-------------------

``make final-portrait`` builds the layout in ``build/portrait``, and every stage and check is reached as
``make NAME-portrait``. The derivative's settings are ``flow/config_portrait.mk`` over those of the
low-power build, and its scripts are those of the other releases, switched by ``FLOORPLAN_FLOW`` (``east``
by default, ``south`` for the derivative). ``make signoff-portrait`` signs it off with
``signoff/prm_portrait.toml`` and runs the project's own checks on it.

.. table:: Own checks of the derivative

   ================================== =====================================================================
   check                              what it judges
   ================================== =====================================================================
   ``check-floorplan-portrait``       aspect, width on the 1.728 um grid, starting utilization by the flow's
                                      measure, pin sides, each ``ring_out_*`` pin at its partner's height,
                                      layer and shape, macro places and orientations, keep-outs, spares,
                                      scan chains and routing layers; ``floorplan-bad-portrait`` shows nine
                                      bad copies of the placed layout failing, among them a ``ring_out_*``
                                      pin one track off, ``ring_clk`` on the west edge and a map turned
   ``lef-abutment-portrait``          every pin on the abstract's east edge meets a west-edge partner at the
                                      same height, layer and width, and no other pin stands on either edge;
                                      ``lef-abutment-bad-portrait`` shows five bad copies failing
   ``top-check-portrait``             the views read at a top as for the other releases, and two channels
                                      abutted: the seam's pins meet, and the frame path from one channel's
                                      ring registers to the next is timed at SS and FF through the models
                                      and flat, with the east channel's ``ring_clk`` 50 ps early and late;
                                      ``top-check-bad-portrait`` shows twelve altered views caught
   ``ir-offsets-portrait``            the IR drop estimate above; ``ir-offsets-bad-portrait`` shows it
                                      refusing two bad bump maps
   ================================== =====================================================================

The runs are recorded in floorplan-portrait (the floorplan and first placement), closure-portrait (the
layouts to sign-off) and signoff-12 (the release).

Sizes and margins
=================

The plan's estimates sized the first floorplan. The synthesis of the frozen RTL then replaced them, and the
outline is fixed from it.

.. table:: Plan's estimates and the synthesis of the frozen RTL (SS, 0.909 ns, ``make synth``)

   ============ ================= ============================================ =======================
   item         plan's estimate   derivation of the estimate                   synthesis
   ============ ================= ============================================ =======================
   logic cells  6,300 um2         estimate of the units                        6,683.5 um2
   fresh bits   400 um2           1,024 flops                                  included above
   hold buffers 300 um2           about 60 ps on some 1,170 macro inputs       added in the layout
   bank macros  2,247 um2         8 x 8.36 x 33.6 um                           2,247 um2
   map macros   3,112 um2         2 x 33.25 x 46.8 um                          3,112 um2
   cells        about 50,000      the requirements' planned size               45,624
   flops        about 11,400      10,800 core (2,500 in the lanes, 3,400 in    11,161 (10,604 core,
                                  the banks) and 600 ring                      557 ring)
   core         23,800 um2        (7,000 + 5,359) / 0.52, as 189 x 126 um      23,481.6 um2
   scan swap    +800 um2          0.07 um2 more for each flop, to about 55%    made in the layout
   ============ ================= ============================================ =======================

.. table:: Outline from the synthesis of the frozen RTL

   =================== ============ ==========================================================================
   item                value        derivation
   =================== ============ ==========================================================================
   cells               45,624       with ``LANES`` = 8, within 10% of the planned 50,000
   registers           11,161       10,604 core and 557 ring, all but the 8 reset synchronizer flops scanned
   area                12,042.5 um2 Liberty areas of cells and macros, 5,359 um2 of it macros
   area by LEF         12,165.5 um2 the cell and macro outlines that the floorplan sizes the core from
   SLVT share          6.6%         2,988 cells, limit 35%
   core                23,481.6 um2 12,165.5 um2 / 0.52, rounded up to whole rows and sites, 188.244 x 124.740 um
   die                 24,162.3 um2 190.404 x 126.900 um, the core with a 1.08 um margin on each side
   die aspect ratio    1.5004       wider than tall
   =================== ============ ==========================================================================

The RTL was frozen at commit 76b109e. From then on an RTL change needs a reason from a report, a review
or a failing test. The die of 190.404 by 126.900 um, 24,162.3 um2, is the outline that the block is signed
off at, and the specification's limits hold it as a bound on the die area. The synthesized design fills
51.81% of the core, and the routed one, spare cells included, 58.82% (signoff-05).

The two map macros take 93.6 um of the 126 um west edge, which leaves 32.4 um for the 68 pixel pins, a
pitch of 0.48 um or ten M4 tracks. The bank array is 67.2 um tall and leaves about 29 um above and below it
for the trace unit and for the retire and ring logic.

.. table:: Timing budgets at 0.909 ns with 27 ps setup uncertainty

   =========================================== ============= ===============================================
   path                                        budget        note
   =========================================== ============= ===============================================
   ``pix_*`` inputs to the first register      472 ps        410 ps input delay, accept and enables only
   ``trace_*`` inputs to the buffer            382 ps        500 ps input delay
   ``out_ready`` to the hold flop and the FIFO 472 ps        410 ps input delay
   register to output port                     517 ps        365 ps output delay, outputs driven from flops
   ring ports                                  about 4.97 ns 5 ns each way at 10 ns
   hold and broadcast nets                     about 800 ps  a whole cycle from a flop, replicated by region
   pixel-to-bank latency                       13 cycles     limit 14
   =========================================== ============= ===============================================

.. table:: Throughput margins

   ============================ =================================================================
   item                         value
   ============================ =================================================================
   workload extra passes        24 in 12,288 beats, 7.98 pixels a cycle without other losses
   cycles the workload may lose 1,178 before it falls below 7.3 pixels a cycle
   retire window for one row    about 180 cycles at full rate, against 64 needed
   stripe boundary at full rate about 18 cycles lost, 4 of them before the next stripe's first beat
   output FIFO                  8 beats, enough for every beat in flight when ``out_ready`` falls
   ============================ =================================================================


Verification
============

The reference model (``model/prm_model.py``, Python standard library only) computes the output beats and
the counters of an input stream exactly as this document says. ``model/test_model.py`` checks it against
hand-computed cases. ``model/gen_cases.py`` writes the test vectors into ``tests/cases/`` from fixed seeds,
so running it again gives the same files, and ``python3 model/prm_model.py tests/cases/*`` checks the files
against the model.

.. table:: Case files, plain hex for ``$readmemh``, one item a line

   ============= ====================================================================================
   file          line
   ============= ====================================================================================
   ``beats.hex`` 17 digits, ``{2'b00, stripe_last, row_last, dose[63:0]}``, the input beats in order
   ``trace.hex`` 8 digits, ``{x[15:0], y[15:0]}``, one sample a row in order
   ``maps.hex``  64 digits, 64 lines for each map image, image ``s`` serving stripe ``s``
   ``out.hex``   21 digits, ``{2'b00, stripe_last, row_last, dose[79:0]}``, the output beats in order
   ``meta.txt``  ``key value``
   ============= ====================================================================================

``meta.txt`` gives ``beats``, ``samples``, ``stripes``, ``images``, ``outs``, ``clamp_x``, ``clamp_y``,
``dropped``, ``mark_errors`` and ``rows_out`` in that order, followed by ``passes`` (the passes of all
beats) and ``conflict_beats``. In a run without a full hold, ``CONFLICT_CYCLES`` equals
``passes - beats``. When a case has fewer images than stripes, its last image serves the remaining stripes.

The workload is a synthetic stage trace that the project makes itself, not a recorded one. It has two
stripes of 96 rows. The doses are a rasterized layout of 70 rectangles a stripe (2 to 60 px wide, 2 to 30
px tall, at levels 255, 200 and 160, with edges on the 1/16 px grid and partial doses along them) and a line
grating of 6 px pitch between columns 300 and 420. About 53% of the pixels are nonzero. Its trace and map
follow the definitions below, with ``n`` the row from 0 to 191 and ``b`` the beam.

.. table:: Workload trace and beam offsets

   ============= ====================================================================== =================
   item          definition                                                             range
   ============= ====================================================================== =================
   stage error x ``-1400 + 15n + 180 sin(2 pi n / 11)`` in 1/4096 px                    -0.36 to +0.40 px
   stage error y ``1000 - 10n + 140 sin(2 pi n / 7 + 0.5)`` in 1/4096 px                -0.25 to +0.28 px
   beam offset x ``0.35 sin(2 pi 1.3 b / 512 + 0.4) + 0.12 cos(2 pi b / 97)`` px        -0.44 to +0.46 px
   beam offset y ``0.40 cos(2 pi 0.9 b / 512 + 0.4) + 0.18 sin(2 pi b / 131 + 1.0)`` px -0.55 to +0.53 px
   ============= ====================================================================== =================

The stage error is a slow drift (0.70 px in x and 0.47 px in y over the two stripes) with a small vibration
(0.044 px and 0.034 px). The beam offsets are a smooth field within 1 pixel.

.. table:: Cases, as the model gives them

   ============== ==== ======= ====== ======= ============ ====== ==================================================================
   case           rows stripes beats  dropped clamps x, y  passes purpose
   ============== ==== ======= ====== ======= ============ ====== ==================================================================
   ``workload``   192  2       12,288 814     0, 0         12,312 sustained rate and power activity
   ``steady``     104  1       6,656  1,231   0, 0         6,656  x +0.25 px and y +0.3 px for every beam, no stage error
   ``conflict``   12   1       768    1,000   0, 0         927    beats on two and three rows of one parity, singly and back to back
   ``clamp_edge`` 14   2       896    4,941   2,710, 3,021 976    offsets and samples beyond 2 px, edge columns and rows
   ``short``      6    3       384    2,933   0, 0         384    stripes of 1, 2 and 3 rows back to back
   ``marks``      9    2       576    1,747   0, 0         576    69 wrong row and stripe marks
   ``maps``       15   3       960    3,437   0, 0         1,467  three stripes with three map images
   ``overhang``   128  2       8,192  1,024   0, 0         8,192  doses 255 and dy +0.5 px, so row 0 of each stripe reads 128
   ``small``      6    1       384    783     0, 0         755    random data for the stall, reset and ring runs
   ============== ==== ======= ====== ======= ============ ====== ==================================================================

In release 1.1 the ``marks`` case has 10 rows in three stripes of 5, 4 and 1 rows, with
``pix_stripe_last`` held over the last row of each and wrong row marks mixed in. The model gives 71 mark
errors where release 1.0's rule gives 257. Its run also reads ``ID``.

The main testbench (``tb/prm_tb.sv``) drives the ports as the rasterizer, the metrology source, the blanker
and the ring master, and checks every output beat and the counters against the case files. Its runs are
``workload``, ``steady``, ``conflict``, ``clamp_edge``, ``short``, ``stalls``, ``marks``, ``maps``,
``reset_core``, ``reset_ring``, ``ring`` and ``overhang``. The workload run reports
``FIGURE sustained_pixels_per_cycle`` and ``FIGURE sustained_lane_pct`` and the windows of its idle and
full-load phases for power. Unit benches under ``tests/unit/`` check the front end, the merge and banks,
the ring and map loader, and the pixel-to-bank latency. The design review table names the test that covers
each finding.

A map load takes the count of ring resets once, when it starts, and stops without success if the count
changes before or after any attempt of any word. A swap request follows the same rule. The ``reset_ring``
run places its mid-traffic resets from the load's own frames, not from the pixel traffic, so the place
of each reset in the load does not move with the core period. Frames are driven just after a
``ring_clk`` edge, and the node registers each at the next edge.

.. table:: Ring resets of the ``reset_ring`` run

   ================= ================================================================== ============
   placement         ``ring_rst_n`` falls                                               low for
   ================= ================================================================== ============
   within a word     5 ns after the node registers part 3 of word 4                     150 ns
   between two words 5 ns after the node passes on part 7 of word 5, acknowledged, with 150 ns
                     ``ring_in_valid`` low and word 6 not started
   swap pending      0.4 core periods after a ``clk`` edge, no frame in flight          25 ns
   quiet             0.6 core periods after a ``clk`` edge, then a mirror read          42 ns
   short pulses      at five phases of ``clk``, each after a partly gathered word       0.3 to 12 ns
   ================= ================================================================== ============

After each of the first two the load must have stopped, the serving map must be kept with no swap
pending and no word partly gathered, and an ``ID`` read in the first ring cycle after the reset ends must
be acknowledged. The bench checks each placement when it makes it, and fails if the frames are not where
the table says. Apart from the load's outcome, the ring monitor checks every frame at every ``ring_clk``
edge. At every edge from 3 after the fall to 5 after the rise it must find ``ring_out_valid`` low, so no
frame is passed on or acknowledged beyond the edges that the interface specification allows (section
Resets at the ports).

Sign-off plants six faults of this design in a copy of the project, and each must make a check fail that
passes without it.

.. table:: Planted faults

   ============================ ===================================================== ============================
   fault                        change                                                caught by
   ============================ ===================================================== ============================
   ``stall_late``               the registered hold takes effect one cycle late       bench, run ``stalls``
   ``conflict_pass_lost``       a beat on both rows of one parity loses a pass        bench, run ``workload``
   ``swap_mid_stripe``          a map swap takes effect in the middle of a stripe     bench, run ``maps``
   ``share_rounding``           one of the four shares rounds half down               bench, run ``workload``
   ``cut_scan_chain``           a chain of the final netlist is cut in its middle     scan shift simulation
   ``ungated_lane_stage``       the lanes' stage 5 registers lose their clock gate    netlist check, resynthesized
   ============================ ===================================================== ============================

Release 1.1's configuration plants two faults of its own, each of which leaves one of its changes out of
the RTL patch (``eco1_no_id`` and ``eco1_no_mark_rule``). The ``marks`` run of its bench catches both.

The 1,250 MHz grade's configuration plants three. ``core_period_typed`` types a reset bound as one period
of the 1.1 GHz clock, and the constraints check catches it. ``ring_ack_in_reset`` lets the node's frame
stage run on through a ring reset, so it passes frames and acknowledges those it serves while in reset.
The ring monitor fails it in every run. ``gather_kept_ring_reset`` keeps the core side's partly gathered
parts through a ring reset. Only the short pulses of ``reset_ring`` catch it, because a word written
again in order overwrites the stale parts before it completes. After a pulse the word is completed with
its other four parts alone, so the stale, inverted parts are written with it and the last pass differs.

======================================
Berneray-PRM interface specification
======================================

The block ``prm`` has four functional interfaces and a test interface. Pixels come in on the west edge,
corrected doses leave on the east edge and stage-error samples arrive from the north, all on the core
clock ``clk`` with valid and ready handshakes. The register ring on the south edge runs on ``ring_clk``,
asynchronous to the core, and carries the registers and the calibration map loads. This document gives
what can be seen at these ports, with enough detail to verify the block from them. The design behind it
is in the specification.


Ports
=====

Budgets are the external delays, relative to the clock edge, that the block is timed against in the
``func`` mode. In the ``shift`` mode every port has 5 ns in each direction at 10 ns. Every input is driven by
a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

.. table:: Ports

   =================== === ===== ============ ================= =====================================================
   name                dir width clock        budget            meaning
   =================== === ===== ============ ================= =====================================================
   ``clk``             in  1                                    core clock, 0.909 ns
   ``rst_n``           in  1     async                          core reset, active low
   ``pix_valid``       in  1     ``clk``      410 ps            a beat is offered
   ``pix_ready``       out 1     ``clk``      365 ps            the block takes a beat offered at this edge
   ``pix_dose``        in  64    ``clk``      410 ps            eight 8-bit doses, pixel ``j`` in bits ``8j+7:8j``
   ``pix_row_last``    in  1     ``clk``      410 ps            mark, set on the last beat of a row
   ``pix_stripe_last`` in  1     ``clk``      410 ps            mark, set on the last beat of a stripe
   ``out_valid``       out 1     ``clk``      365 ps            an output beat is offered
   ``out_ready``       in  1     ``clk``      410 ps            the blanker serializer takes the beat at this edge
   ``out_dose``        out 80    ``clk``      365 ps            eight 10-bit doses, pixel ``j`` in bits ``10j+9:10j``
   ``out_row_last``    out 1     ``clk``      365 ps            last beat of a row
   ``out_stripe_last`` out 1     ``clk``      365 ps            last beat of a stripe's last row
   ``trace_valid``     in  1     ``clk``      500 ps            a stage-error sample is offered
   ``trace_ready``     out 1     ``clk``      365 ps            the block takes a sample offered at this edge
   ``trace_x``         in  16    ``clk``      500 ps            stage error in x, signed, 1/4096 px
   ``trace_y``         in  16    ``clk``      500 ps            stage error in y, signed, 1/4096 px
   ``ring_clk``        in  1                                    ring clock, 10 ns
   ``ring_rst_n``      in  1     async                          ring reset, active low
   ``ring_node_id``    in  4     ``ring_clk`` 5 ns              this node's id, held static
   ``ring_in_valid``   in  1     ``ring_clk`` 5 ns              a frame arrives
   ``ring_in_write``   in  1     ``ring_clk`` 5 ns              the frame is a write
   ``ring_in_ack``     in  1     ``ring_clk`` 5 ns              the frame has already been served
   ``ring_in_addr``    in  16    ``ring_clk`` 5 ns              node id in bits 15:12, register offset in 11:0
   ``ring_in_data``    in  32    ``ring_clk`` 5 ns              write data, or anything for a read
   ``ring_out_valid``  out 1     ``ring_clk`` 5 ns              the frame passed on
   ``ring_out_write``  out 1     ``ring_clk`` 5 ns              as ``ring_in_write``
   ``ring_out_ack``    out 1     ``ring_clk`` 5 ns              the frame has been served
   ``ring_out_addr``   out 16    ``ring_clk`` 5 ns              as ``ring_in_addr``
   ``ring_out_data``   out 32    ``ring_clk`` 5 ns              read data when this node served a read
   ``scan_en``         in  1                  5 ns in ``shift`` shift enable, 0 in ``func``
   ``test_mode``       in  1                  5 ns in ``shift`` asserts each reset directly from its input, 0 in ``func``
   ``scan_in``         in  16                 5 ns in ``shift`` scan chain inputs
   ``scan_out``        out 16                 5 ns in ``shift`` scan chain outputs, tied low in the RTL
   =================== === ===== ============ ================= =====================================================

The scan chains are stitched in the layout, so in the RTL ``scan_in`` is unused and ``scan_out`` is 0.
In ``func`` the test inputs are held at 0 and the scan outputs are not timed.


Transfers
=========

A transfer takes place at a rising edge of its clock at which valid and ready are both high. The block's
ready and valid outputs come from flops and never depend on the inputs of the same cycle. An output beat
stays offered, with ``out_dose`` and the marks unchanged, until it is taken. The block does not need an
offered input to stay offered, and it reads nothing from an input whose valid is low.

Pixels
------

A row is 64 beats, counted by the block from the first beat after a core reset. Beat ``k`` of a row holds
columns ``8k`` to ``8k+7``. A stripe ends with beat 63 of a row when that beat carries ``pix_stripe_last``.
The marks are otherwise only checked, and each beat with a wrong mark adds one to ``MARK_ERRORS``. A mark is
wrong when ``pix_row_last`` is set on a beat other than 63 or clear on beat 63. A row still ends after beat 63
when ``pix_row_last`` is missing.

From release 1.1, ``pix_stripe_last`` may be held high on every beat of a stripe's last row, as a row
attribute. A ``pix_stripe_last`` on a beat other than 63 is ignored and is not a wrong mark. In release 1.0
it was ignored in the same way but counted in ``MARK_ERRORS``.

``pix_ready`` is low while the core is in reset, during every full hold, and for one cycle when a swap takes
effect with no stripe open. It is also low for ``n - 1`` cycles when a beat of ``n`` passes reaches the
merge, seven edges after it was accepted if nothing held it. It is low as well for the four cycles after the
edge that accepts a stripe's last beat (``pix_stripe_last`` on beat 63), because a ``SWAP`` acknowledged
before that edge can still be crossing into the core and must serve the next stripe. A core reset ends
these four cycles, so ``pix_ready`` follows the reset table after it. The results never
depend on these gaps, nor on gaps in ``pix_valid``.

Stage-error samples
-------------------

The block takes exactly one sample for each row, in row order, and none for the overhang. Sample ``r`` is
the stage error at the end of row ``r``. Up to four samples can wait in the block, and ``trace_ready`` is
low while four wait and while the core is in reset. A row's sample must be taken at least one edge before
the edge that accepts the row's first beat. Otherwise the beat waits inside the block until the sample has
arrived. The waiting shows in ``UNDERFLOW_CYCLES`` and never changes a result.

Corrected doses
---------------

Rows come out in input order, each as 64 beats with pixel ``j`` of beat ``m`` at column ``8m + j``. A stripe
of ``R`` rows gives exactly ``64R`` beats. ``out_row_last`` is set on beat 63 of every row, and
``out_stripe_last`` on beat 63 of the stripe's last row. Row ``t`` of a stripe can come out once row
``t+2`` has been accepted and has passed the banks, so the last two rows of a stripe follow its last beat
with no further input. ``out_valid`` is low while the core is in reset.

When ``out_ready`` is low while ``out_valid`` is high, the pipeline is held from the next cycle on. Up to
eight beats are buffered, and no beat is lost however long ``out_ready`` stays low.


Register ring
=============

The ring carries one frame a ``ring_clk`` cycle and has no backpressure. Every frame is registered once in
the node. The frame on ``ring_in_*`` at an edge appears on ``ring_out_*`` after that edge.

A frame is for this node when ``ring_in_valid`` is high, ``ring_in_addr[15:12]`` equals ``ring_node_id`` and
``ring_in_ack`` is low. Any other valid frame passes unchanged. In a slot with ``ring_out_valid`` low the
other ``ring_out_*`` fields carry no meaning and may hold an earlier frame's values. A frame for this
node also passes with every field unchanged, except that the node sets ``ack`` when it serves it. For a
served read it also replaces ``data`` with the register's value. A refused frame passes with ``ack`` low and
its data unchanged.

.. table:: Registers, at offset ``ring_in_addr[11:0]``

   ============== ======================= ====== =========== =================================================================================================
   offset         name                    access after reset ack
   ============== ======================= ====== =========== =================================================================================================
   0x000          ``ID``                  R      see below   always for a read
   0x001          ``MAP_STATUS``          R      see below   always for a read
   0x002          ``SWAP``                W                  unless a swap is pending, a word is partly gathered or the core is in reset
   0x010          ``CLAMP_X``             R      0           after the first refresh that follows a reset of either domain, and not while the core is in reset
   0x011          ``CLAMP_Y``             R      0           as ``CLAMP_X``
   0x012          ``DROPPED``             R      0           as ``CLAMP_X``
   0x013          ``MARK_ERRORS``         R      0           as ``CLAMP_X``
   0x014          ``ROWS_OUT``            R      0           as ``CLAMP_X``
   0x015          ``CONFLICT_CYCLES``     R      0           as ``CLAMP_X``
   0x016          ``UNDERFLOW_CYCLES``    R      0           as ``CLAMP_X``
   0x017          ``BACKPRESSURE_CYCLES`` R      0           as ``CLAMP_X``
   0x018          ``SLOT_CYCLES``         R      0           as ``CLAMP_X``
   0x800 to 0xDFF ``MAP``                 W                  see `Calibration maps`_
   ============== ======================= ====== =========== =================================================================================================

Any other access passes without ``ack``. That covers other offsets, writes to read-only registers, reads
of ``SWAP`` and ``MAP``, and offsets 0xA00 to 0xBFF and 0xE00 to 0xFFF.

``ID`` gives the block and its release, so that software can tell them apart.

.. table:: ``ID``

   ======= ===========
   release ``ID``
   ======= ===========
   1.0     0x5052_4D01
   1.1     0x5052_4D02
   ======= ===========

.. table:: ``MAP_STATUS``

   ==== ==================== ============================================================= ================== ==================
   bit  name                 meaning                                                       after a core reset after a ring reset
   ==== ==================== ============================================================= ================== ==================
   0    serving map          the map that serves beats                                     0 until refreshed  0 until refreshed
   1    swap pending         a swap has been acknowledged and has not yet taken effect     0 until refreshed  0 until refreshed
   2    word partly gathered some but not all parts of one map word have been acknowledged kept               0
   3    core in reset        the core reset is asserted                                    1 during the reset follows the core
   4    status valid         the core's status has been refreshed since either reset       0 until refreshed  0 until refreshed
   31:5                      zero
   ==== ==================== ============================================================= ================== ==================

Bit 1 is set from the cycle after a ``SWAP`` is acknowledged. Bits 0, 1 and 3 follow the core through
synchronizers, so they change a few ring cycles after the core does. Bits 3 and 4 show a core reset,
however short, within five ring cycles of ``rst_n`` falling, and a read before then may show the state from
before it. The serving map lives in the core domain and reaches the ring with the counters' refresh, so
bits 0 and 1 read 0, and bit 4 reads 0, until the first refresh after either reset, which completes within
16 ring cycles of the later release. Bit 4 is also the condition for ``ack`` on counter reads and on ``MAP``
and ``SWAP`` writes.

The counters are 32 bits wide, wrap, and are cleared by a core reset only. Several causes in one cycle each
count.

.. table:: Counters

   ======================= ======================================================================================================================
   register                counts
   ======================= ======================================================================================================================
   ``CLAMP_X``             accepted pixels whose x displacement was clamped, whatever their dose
   ``CLAMP_Y``             the same in y
   ``DROPPED``             nonzero shares dropped, outside columns 0 to 511, above the stripe's first row or below its last row
   ``MARK_ERRORS``         accepted beats with a wrong mark
   ``ROWS_OUT``            rows whose last beat has been taken at the output
   ``CONFLICT_CYCLES``     ``clk`` cycles in which the conflict hold is asserted, equal to the passes less the beats in a run without a full hold
   ``UNDERFLOW_CYCLES``    ``clk`` cycles in which the full hold is asserted because of a missing sample
   ``BACKPRESSURE_CYCLES`` ``clk`` cycles in which the full hold is asserted because of ``out_ready``
   ``SLOT_CYCLES``         ``clk`` cycles in which the full hold is asserted because a slot has not been cleared
   ======================= ======================================================================================================================

The counters are read from mirrors in the ring domain, so every read completes in one ring cycle. The
mirrors are refreshed continuously, and the nine values of one refresh are taken at one core edge. A value
read is at most eight ring cycles (80 ns) older than the core's count. To read final counts, wait until the
last output beat has been taken and then eight ring cycles more.


Calibration maps
================

A map holds 64 words of 256 bits, and word ``k`` holds the offsets of beams ``8k`` to ``8k+7``. The offsets
of one beam are written as one part.

.. table:: ``MAP`` write address and data

   ========== =============== ======================
   field      bits            meaning
   ========== =============== ======================
   map select ``addr[11]``    1
   ``m``      ``addr[10]``    map 0 or map 1
   reserved   ``addr[9]``     0
   ``word``   ``addr[8:3]``   map word, 0 to 63
   ``part``   ``addr[2:0]``   beam ``8*word + part``
   x offset   ``data[15:0]``  signed, 1/4096 px
   y offset   ``data[31:16]`` signed, 1/4096 px
   ========== =============== ======================

A ``MAP`` write is acknowledged unless the named map is the serving map, a swap is pending, the core is in
reset, or another word (a different map or word number) is partly gathered. A word is gathered from its
eight parts, in any order, and a repeated part overwrites the earlier one. It is written to the macro when
the last of its eight parts has been acknowledged. A word is never written in part.

A ``SWAP`` write with ``data[0]`` set requests a swap, and one with ``data[0]`` clear is acknowledged under the
same rule and does nothing. A swap acknowledged while a stripe is open takes effect at the edge that accepts
the stripe's last beat, which the old map still serves. With no stripe open (after a core reset, or once a
stripe's last beat has been accepted) it takes effect as soon as it reaches the core, and ``pix_ready`` is
low in that cycle.

A map image is loaded with 512 writes, which take at least 512 ring cycles (5.12 us, about 5,600 core
cycles, or 88 rows at full rate). To have a new image serve stripe ``s+1``, load it into the map that is
not serving and acknowledge the ``SWAP`` before the edge that accepts stripe ``s``'s last beat. If stripe
``s`` is shorter than the load, hold back its last beat until the swap has been acknowledged. If the swap is
requested with no stripe open instead, hold back the next stripe until ``MAP_STATUS`` shows the new serving
map, because the delay of the crossing decides whether the swap or the next stripe's first beat comes
first. The serving map and a swap that has reached the core are kept through a reset of either domain
alone, and both maps keep their contents. Only both resets together (see `Resets at the ports`_), as at
power-up, put map 0 in service with no swap pending.


Resets at the ports
===================

Each reset input is asserted asynchronously and takes effect on clock edges of its own domain. Edges are
counted from the assertion or release of the reset input, and a release that falls inside an edge's setup
or hold window may be seen one edge later.

At power-up both resets must be asserted together, and ``rst_n`` must stay low for at least five ``ring_clk``
cycles after ``ring_rst_n`` falls. The core then sees both resets at once, which puts map 0 in service with no
swap pending, and the ring reset empties the ring FIFO on both sides. Either reset may later be asserted
alone at any time. Two resets whose in-reset periods in the tables below overlap count as both together,
and otherwise each is a reset of one domain alone. Within three core cycles of either end of a period
either outcome can occur.

.. table:: Core reset (``rst_n``), counted on ``clk``

   ========================================= ========================================= ==========================================================================================================
   edges                                     state                                     ports
   ========================================= ========================================= ==========================================================================================================
   1 and 2 after the fall                    running                                   transfers complete as usual
   from 3 after the fall to 4 after the rise in reset, registers cleared at every edge ``pix_ready``, ``trace_ready`` and ``out_valid`` low from just after edge 2 after the fall, so no transfer
   5 after the rise                          running                                   the first transfer can complete (``pix_ready`` and ``trace_ready`` high after edge 4)
   ========================================= ========================================= ==========================================================================================================

If a swap is pending when the core leaves reset, it is applied first and ``pix_ready`` stays low one
edge longer, so the first beat can be accepted at edge 6 after the rise. A pulse of any length gives at least two edges in reset (a pulse between two edges gives edges 3 and 4).
Beats, samples and output beats still inside the block when the reset takes effect are lost, and the
stream starts again with row 0 of a new stripe and its sample. Ring frames for ``SWAP``, ``MAP`` and the
counters pass without ``ack`` while the core is in reset, as seen in the ring domain. ``MAP_STATUS[3]``
shows the reset.

.. table:: Ring reset (``ring_rst_n``), counted on ``ring_clk``

   ========================================= ======== ================================================================================================
   edges                                     state    ports
   ========================================= ======== ================================================================================================
   1 and 2 after the fall                    running  frames are served as usual. The frame of edge 1 is passed on, and that of edge 2 is not
   from 3 after the fall to 4 after the rise in reset ``ring_out_valid`` low from just after edge 2, so frames arriving in this time are not passed on
   5 after the rise                          running  frames pass again, ``ID`` and ``MAP_STATUS`` reads are served
   ========================================= ======== ================================================================================================

After a ring reset the counters pass without ``ack`` until the first refresh, and ``MAP`` and ``SWAP`` writes
may pass without ``ack`` for a few more ring cycles while the two sides of the crossing finish their reset.
The pixel, trace and output ports go on working through a ring reset.

With ``test_mode`` high a low reset input puts its domain in reset at once, without waiting for an edge.
The release is counted as in the tables above.


Collisions and order
====================

The table gives the outcome wherever two requests can meet on one address or resource. Where it says the
order is free, either outcome is correct and a testbench must accept both.

.. table:: Outcomes

   ============================================================= ==========================================================================================================================================================================================================================================================================================================
   requests                                                      outcome
   ============================================================= ==========================================================================================================================================================================================================================================================================================================
   two shares of one beat on one point                           summed in the merge before the bank, at most 8 x 4080
   two shares on one word from beats in flight                   each update adds to the newest value of the word, taken from the pipeline when it has not yet been written, so the result equals the saturated sum of all shares
   retire read against read-modify-write                         never on one word, because a row is read only when no later beat can reach it and its slot is not written again before it is cleared. In one bank the pipeline's read wins and the retire read waits
   clear against write                                           never on one word, for the same reason. A clear and a write of different words in one bank in one cycle both take effect
   ``MAP`` write against a pending swap                          the write is refused, and writes acknowledged before the ``SWAP`` are in the macro before the swap takes effect
   ``SWAP`` against a partly gathered word                       the swap is refused until the word's last part has been acknowledged
   ``MAP`` write against another partly gathered word            refused
   swap with no stripe open against the next stripe's first beat order free at the ports, see `Calibration maps`_
   ring write against a core reset                               writes acknowledged before the ring domain sees the reset wait in the crossing and take effect after it. A swap pending in the core is applied before the first beat. One still in the crossing meets the first beat in either order, so hold back the first stripe until ``MAP_STATUS`` shows the new map
   ring write against a ring reset                               acknowledged writes still in the crossing and a partly gathered word are lost. A swap pending in the core is kept
   backpressure against retire                                   the retire unit starts no group that could overflow the eight-beat buffer, the pipeline is held, and nothing is lost
   sample and its row's first beat at one edge                   the beat waits a cycle or two for the sample (``UNDERFLOW_CYCLES``), with the same result
   two frames for this node on consecutive edges                 each is served in its own cycle, and a ``MAP_STATUS`` read right after a write shows its effect on bit 2
   wrong marks                                                   counted, with no effect on rows, stripes or results
   counter read against counting                                 the nine counters of one refresh are taken at one core edge, and a read returns the last refresh
   ============================================================= ==========================================================================================================================================================================================================================================================================================================

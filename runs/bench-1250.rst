bench-1250: the ring reset run misses its reset at 0.800 ns
===========================================================

The sign-off bench check of the 1,250 MHz grade (``signoff run signoff/prm_1250.toml --only
lock,design,bench``) passed 11 of the 12 runs. The grade's RTL is release 1.1's patched copy and the bench
is release 1.1's patched bench, run unchanged. The ``reset_ring`` run failed at its first check::

    fail run/test=reset_ring | %Error: prm_tb.sv:195: Assertion failed in prm_tb.fail: reset_ring:
         map load went on through a ring reset (at 14953000 ps, cycle 18692)

The same RTL and bench pass this run at 0.909 ns. We found that the bench does not see its own ring
reset at this period, and that the RTL handles the reset as the specification requires. The bench is
locked and was not changed, so the run stays in ``tb/pending`` as a miss of the grade.

How the bench loads a map word
------------------------------

The run starts a map load into the spare map and asserts ``ring_rst_n`` for 150 ns, 1.3 core periods
after output beat 100 has been taken. The load must then stop. Each word is sent by ``send_word``, which
takes the count of ring resets when it starts and compares it only at the start of each attempt. An
attempt whose eight parts are all acknowledged returns success without looking at the count again.

An attempt takes 11 ring cycles, 110 ns. The eight frames are registered at 20 to 90 ns after its
start, and the last result is collected at 110 ns, where the next word starts at once. The node serves
the frames registered at edges 1 and 2 after the fall of ``ring_rst_n``, and passes on those registered
up to edge 1 (interface specification, section Resets at the ports). A reset that falls more than 80 ns
into an attempt therefore lets all eight parts through. The attempt succeeds, and the next word takes
its count after the reset, so none of its attempts counts it. That word's frames are refused until the
reset and the crossing's handshake are over, then acknowledged, and the load runs to its end. A reset
earlier in the attempt leaves a part unacknowledged, the retry sees the new count, and the load stops
as the run expects. The bench is blind for 30 ns of every 110 ns.

The timeline at 0.800 ns
------------------------

We ran a debugging copy of the bench, outside the project, with print statements on the map frames,
the ring FIFO, the loader and the map macros, and a comparison of both macros' contents with the image.
Our own build of the unchanged bench on the grade's RTL fails exactly as the sign-off binary does, at
14,953 ns, and the debugging copy follows the same timeline. The load into map 0 starts at 7,633.217 ns,
and word 4 at 8,073.217 ns.

==============  ===========================================================================================
time, ns        event
==============  ===========================================================================================
8,093.2         word 4, part 0 registered and acknowledged (ring edge 810)
8,163.2         word 4, part 7 registered and acknowledged (edge 817), the last frame of word 4
8,165.2         part 7 leaves the FIFO, and the loader takes it at 8,166.0
8,166.8         word 4 written whole into map 0
8,167.6         output beat 100 taken
8,168.640       ``ring_rst_n`` falls
8,173.2         edge 1 after the fall, part 7 leaves the node with ``ack``, seen by the bench
8,183.2         edge 2, word 4's attempt ends with no part missing, word 5 starts with a count that holds the reset
8,193.2         edge 3, the ring side is in reset
8,196.4         the core side sees the ring reset, with the FIFO empty and no part gathered
8,203 to 8,273  word 5, attempt 0: eight frames, none acknowledged
8,318.640       ``ring_rst_n`` rises
8,343 to 8,413  word 5, attempt 1: eight frames, none acknowledged while the crossing finishes its reset
8,483 to 8,553  word 5, attempt 2: eight frames, all acknowledged, and the word is written at 8,557.2
14,953.2        the load ends with success after word 63, and the run fails
==============  ===========================================================================================

When the reset fell, no frame was on ``ring_in``, because the bench had dropped ``ring_in_valid`` after
word 4's last frame. The only frame in flight was part 7 of word 4 in the node's pass-through register.
Its write had already crossed and been written with its word 1.8 ns before the fall. At 0.909 ns the
reset falls at 8,239.904 ns, 56.7 ns into word 5's first attempt. Parts 0 to 4 are acknowledged, part 5 is
taken at edge 2 but not passed on, and parts 6 and 7 are refused. The core drops the six gathered parts
when it sees the reset, word 5 is never written, and the load stops at 8,323.2 ns.

The bench stops at its first error. With more errors allowed, the debugging copy also reports "case
ended before the ring reset was over" and "MAP_STATUS bit 4 never read clear after a ring reset in
mid-traffic". Both follow from the load holding the ring until 14,953 ns.

The RTL
-------

The interface specification (section Collisions and order) says that a ring reset loses acknowledged
writes still in the crossing and a partly gathered word. The specification (section Resets) adds that
the core side clears its read pointer and the gathered word when it sees the reset. At 0.800 ns neither
case arose. The FIFO and the gather state were empty at the reset, and no write was lost.

===============================================================  ===================================
check in the debugging copy, 0.800 ns                            result
===============================================================  ===================================
words of map 0 equal to the image, before the load               0 of 64
words of map 0 equal to the image, after the load                64 of 64
macro writes during the load                                     64, one per word, each the image's
writes to the serving map 1 during the load                      0
FIFO when the core side saw the reset                            empty, both pointers at 001
loader's part mask and ring side's gather mask at the reset      both 0
``MAP_STATUS`` read after the load                               serving map 1 kept, bit 2 clear
case ``small`` served from map 0 as the load left it             bit-exact, 0 errors
===============================================================  ===================================

For the last row the copy swapped map 0 in after the run's first pass, spoiled map 1 and ran the case,
whose expected outputs come from the image. The RTL did nothing wrong. Every acknowledged write reached
the macro, every frame that arrived while the ring was in reset was refused, and the serving map was kept.

The band
--------

The load is timed by ``ring_clk`` and starts at 7,633.217 ns at every core period, so word k starts at
7,633.217 + 110k ns. The reset follows the pixel traffic instead, whose output beat 100 comes about 717
core cycles after a start that the ring sets. A fit over the periods puts the fall at 7,594.9 ns plus
717.4 times the period, within −12 to +15 ns, because the run drives ``out_ready`` at random and the
input with gaps. The reset's place in the 110 ns cadence moves by 7.2 ns for each 0.01 ns of period, so
the window of 30 ns repeats every 0.153 ns of period and is 0.042 ns wide.

We ran the unchanged bench binary (``+verilator+seed+1 +test=reset_ring +period_ns=P``) at every
0.001 ns from 0.700 to 1.000 ns, and the debugging copy beside it. 78 of the 301 periods fail, in two
bands, 0.780 to 0.824 ns (word 4) and 0.933 to 0.982 ns (word 5). Inside the bands 17 periods pass
where the scatter moves the reset out of the window. At every one of the 301 periods the run failed
exactly when the reset fell more than 80 and less than 110 ns after the start of the word's attempt.

=======  ==================  ==================  ==========  ==================  ======
period   output beat 100     ``ring_rst_n`` low  word        into the attempt    run
=======  ==================  ==================  ==========  ==================  ======
0.70     8,096.6 ns          8,097.5 ns          4           24.2 ns             pass
0.71     8,105.0 ns          8,105.9 ns          4           32.7 ns             pass
0.72     8,114.0 ns          8,115.0 ns          4           41.8 ns             pass
0.73     8,113.6 ns          8,114.5 ns          4           41.3 ns             pass
0.74     8,124.8 ns          8,125.8 ns          4           52.6 ns             pass
0.75     8,127.4 ns          8,128.4 ns          4           55.1 ns             pass
0.76     8,138.5 ns          8,139.4 ns          4           66.2 ns             pass
0.77     8,140.8 ns          8,141.8 ns          4           68.6 ns             pass
0.78     8,156.9 ns          8,157.9 ns          4           84.6 ns             fail
0.79     8,157.1 ns          8,158.2 ns          4           85.0 ns             fail
0.80     8,167.6 ns          8,168.6 ns          4           95.4 ns             fail
0.81     8,174.9 ns          8,176.0 ns          4           102.8 ns            fail
0.82     8,179.9 ns          8,181.0 ns          4           107.8 ns            fail
0.83     8,185.9 ns          8,187.0 ns          5           3.7 ns              pass
0.84     8,195.5 ns          8,196.6 ns          5           13.3 ns             pass
0.85     8,202.9 ns          8,204.0 ns          5           20.8 ns             pass
0.86     8,216.0 ns          8,217.1 ns          5           33.9 ns             pass
0.87     8,222.8 ns          8,223.9 ns          5           40.7 ns             pass
0.88     8,233.7 ns          8,234.9 ns          5           51.6 ns             pass
0.89     8,226.7 ns          8,227.9 ns          5           44.7 ns             pass
0.90     8,243.6 ns          8,244.7 ns          5           61.5 ns             pass
0.91     8,246.0 ns          8,247.1 ns          5           63.9 ns             pass
0.92     8,251.0 ns          8,252.2 ns          5           69.0 ns             pass
0.93     8,259.8 ns          8,261.0 ns          5           77.8 ns             pass
0.94     8,272.5 ns          8,273.7 ns          5           90.5 ns             fail
0.95     8,268.3 ns          8,269.6 ns          5           86.3 ns             fail
0.96     8,287.2 ns          8,288.4 ns          5           105.2 ns            fail
0.97     8,291.1 ns          8,292.3 ns          5           109.1 ns            fail
0.98     8,291.3 ns          8,292.6 ns          5           109.3 ns            fail
0.99     8,310.6 ns          8,311.8 ns          6           18.6 ns             pass
1.00     8,310.5 ns          8,311.8 ns          6           18.6 ns             pass
=======  ==================  ==================  ==========  ==================  ======

At 0.909 ns, the period of release 1.1, the reset falls 56.7 ns into the attempt, 23 ns clear of the
window. Release 1.1 passes this run by the place of its reset, not by a check that would see a reset in
the window.

What would close it
-------------------

The bench would see every reset of a load if the load took the count of ring resets once, when it
starts, and stopped without success when the count had changed after any word. That counts a reset
that comes after a word's last frame or between two words. In a second copy of the bench outside the
project, that change made ``reset_ring`` pass at all 301 periods from 0.700 to 1.000 ns on the grade's
RTL, and all twelve runs passed at 0.800 and 0.909 ns. With it, the run's own check no longer depends
on the node refusing frames in the reset, and only the bench's frame checks judge that the node passes
no frame while it is in reset. Timing the reset from the load's own
frames, so that it always falls inside a word's attempt, would keep that dependence. Neither change is
in the project, because the bench is locked.

Not run
-------

The changed bench was not run for mutants, coverage or on netlists, and only ``reset_ring`` was swept
over the periods. The other releases' benches were not swept.


The corrected bench
===================

The bench was then corrected in the project. ``reset_ring`` now passes on the grade's RTL at every core
period from 0.70 to 1.00 ns, and so do the other eleven runs. Two planted faults of the ring reset make
it fail.

What changed
------------

A map load (``load_image``) takes the count of ring resets once, when it starts, and hands it to every
word through a new task, ``write_load_word``. ``send_word`` compares the count with the load's before
each attempt, as before, and now also right after each attempt's burst, before it looks at the
acknowledges. ``load_image`` compares it again after each word, so a reset after the last word's burst
also stops the load. A word written alone (``write_word``) takes the count when it is called, as
before. ``request_swap`` had the same gap and got the same check after each attempt. ``install`` already
compared the count of both resets after each step, so it was left as it was.

The mid-traffic ring reset of ``reset_ring`` was timed from output beat 100. It is now placed by the
new task ``ring_reset_in_load`` from the load's own frames, in two passes of case ``small``. In the first
it falls 5 ns after the node registers part 3 of word 4, so parts 4 and 5 are still served and parts 6
and 7 arrive in the reset. In the second it falls 5 ns after the node has passed on part 7 of word 5,
acknowledged, with ``ring_in_valid`` low and word 6 not started. That is 105 ns into the word's 110 ns
attempt, inside the window that the old bench did not see. The task fails the run if the frames are not
where it expects them, and prints where each reset fell. In a scratch copy that keyed the first reset to
part 7 and the second to part 5, both of these checks failed at 0.800 ns (Verilator, with its error
limit raised so that the run went on after the first)::

    reset_ring: ring reset within a word placed without the word's frames on ring_in (at 8168000 ps, cycle 10210)
    reset_ring: ring reset between words placed with a frame on ring_in (at 9838000 ps, cycle 12298)

After each reset the run checks, as before, that the load stopped, that an ``ID`` read in the first ring
cycle after the reset ends is acknowledged, that the status refreshes within 16 ring cycles, and that
the serving map is kept with no swap pending and no word partly gathered. The rest of the run is
unchanged.

The check that the node passes on and acknowledges no frame in the reset was already in the bench. The
ring monitor (the ``always @(posedge ring_clk)`` block after ``core_register``) fails a run with "ring
frame given while the ring is in reset" when ``ring_out_valid`` is high at any edge from 3 after the fall
to 5 after the rise, and with "ring_out_valid not low while the ring is in reset" in the power-up reset.
It looks at every frame, whatever the load does.

``eco/tb.patch`` still applies to the corrected bench, with line offsets only, and was not changed.
``tools/run_bench.sh`` now takes the core period from the design file (it had 0.909 ns typed), a list of
periods and a number of runs at once, and ``make bench-sweep`` runs the sweep below.

Old and new bench
-----------------

===================  ==========================================================  ===========================
RTL and period       old bench, ``reset_ring``                                   corrected bench
===================  ==========================================================  ===========================
grade, 0.800 ns      fail: "map load went on through a ring reset (at            pass, 47,967 cycles
                     14953000 ps, cycle 18692)"
grade, 0.909 ns      pass, the reset 56.7 ns into word 5's attempt               pass, 42,820 cycles
===================  ==========================================================  ===========================

To see that the second placement reaches the old bench's blind window, a scratch copy outside the
project kept the new placements and put back the old rule, a count taken when each word starts and
compared only at the start of an attempt. Its ``reset_ring`` failed in Verilator at each of the 31 periods
from 0.70 to 1.00 ns and at 0.909 ns, each time with "map load went on through a ring reset between two
words" (at 16,453 ns at 0.70 ns, 16,493 ns at 0.80 ns, 16,663 ns at 0.909 ns).

The sweep
---------

``make bench-sweep NUM_CORES=12`` ran all twelve runs of the corrected bench on the grade's RTL at the
31 periods, and on the RTL of releases 1.0 and 1.1 at 0.909 ns, in Verilator and in the four-state
simulator, at commit 6507947 on the 15-core machine. It took 6 minutes 7 seconds. All 792 runs passed: 24 of 24 on release 1.0, 24 of 24 on
release 1.1, and 744 of 744 on the grade. The table gives the Verilator runs. The first reset falls at
the same time at every period, because the load is timed by ``ring_clk`` alone. The second comes later
at longer periods only because the first pass takes longer, and it falls at the same place in the load.
At every period both fall while the case's output is still running. The four-state runs drive
``out_ready`` from another random sequence, so their output counts differ a little, and their resets
fall at the same places in the load.

=======  ===========  =======================  ==========  =======================  ==========
period   runs passed  within a word, falls at  beats out   between words, falls at  beats out
=======  ===========  =======================  ==========  =======================  ==========
0.70 ns  12 of 12     8,128.2 ns               128 of 384  9,788.2 ns               192 of 384
0.71 ns  12 of 12     8,128.2 ns               119 of 384  9,798.2 ns               192 of 384
0.72 ns  12 of 12     8,128.2 ns               109 of 384  9,798.2 ns               192 of 384
0.73 ns  12 of 12     8,128.2 ns               103 of 384  9,798.2 ns               192 of 384
0.74 ns  12 of 12     8,128.2 ns               116 of 384  9,808.2 ns               190 of 384
0.75 ns  12 of 12     8,128.2 ns               97 of 384   9,808.2 ns               181 of 384
0.76 ns  12 of 12     8,128.2 ns               91 of 384   9,808.2 ns               169 of 384
0.77 ns  12 of 12     8,128.2 ns               83 of 384   9,818.2 ns               165 of 384
0.78 ns  12 of 12     8,128.2 ns               78 of 384   9,818.2 ns               149 of 384
0.79 ns  12 of 12     8,128.2 ns               68 of 384   9,818.2 ns               147 of 384
0.80 ns  12 of 12     8,128.2 ns               64 of 384   9,828.2 ns               146 of 384
0.81 ns  12 of 12     8,128.2 ns               64 of 384   9,838.2 ns               132 of 384
0.82 ns  12 of 12     8,128.2 ns               64 of 384   9,858.2 ns               128 of 384
0.83 ns  12 of 12     8,128.2 ns               64 of 384   9,868.2 ns               128 of 384
0.84 ns  12 of 12     8,128.2 ns               64 of 384   9,888.2 ns               128 of 384
0.85 ns  12 of 12     8,128.2 ns               64 of 384   9,908.2 ns               128 of 384
0.86 ns  12 of 12     8,128.2 ns               64 of 384   9,918.2 ns               128 of 384
0.87 ns  12 of 12     8,128.2 ns               64 of 384   9,938.2 ns               128 of 384
0.88 ns  12 of 12     8,128.2 ns               64 of 384   9,948.2 ns               128 of 384
0.89 ns  12 of 12     8,128.2 ns               64 of 384   9,958.2 ns               128 of 384
0.90 ns  12 of 12     8,128.2 ns               64 of 384   9,978.2 ns               128 of 384
0.91 ns  12 of 12     8,128.2 ns               64 of 384   9,998.2 ns               128 of 384
0.92 ns  12 of 12     8,128.2 ns               60 of 384   10,008.2 ns              128 of 384
0.93 ns  12 of 12     8,128.2 ns               57 of 384   10,028.2 ns              111 of 384
0.94 ns  12 of 12     8,128.2 ns               55 of 384   10,068.2 ns              109 of 384
0.95 ns  12 of 12     8,128.2 ns               55 of 384   10,068.2 ns              110 of 384
0.96 ns  12 of 12     8,128.2 ns               48 of 384   10,088.2 ns              103 of 384
0.97 ns  12 of 12     8,128.2 ns               46 of 384   10,098.2 ns              103 of 384
0.98 ns  12 of 12     8,128.2 ns               39 of 384   10,128.2 ns              93 of 384
0.99 ns  12 of 12     8,128.2 ns               32 of 384   10,138.2 ns              83 of 384
1.00 ns  12 of 12     8,128.2 ns               31 of 384   10,158.2 ns              82 of 384
=======  ===========  =======================  ==========  =======================  ==========

Planted faults
--------------

Both faults are in ``tests/faults/`` and in the grade's sign-off configuration. Each was applied to a
scratch copy of commit 6507947, and the corrected bench ran all twelve runs in both simulators on the
grade's RTL at 0.800 ns.

============================ ================================================ ==========================================
fault                        change                                           caught
============================ ================================================ ==========================================
``ring_ack_in_reset``        the node's frame stage gives ``ring_in_valid``   every run in both simulators, by the ring
                             priority over the ring reset, so it passes       monitor: "ring_out_valid not low while the
                             frames and acknowledges those it serves in       ring is in reset" at 73 ns, the first frame
                             reset                                            after power-up
``gather_kept_ring_reset``   the core side keeps its partly gathered parts    Verilator: ``reset_ring`` alone, the last
                             through a ring reset                             pass differs from output beat 8 on
                                                                              (37,244 ns). Four-state: every run, after
                                                                              the core reset (7,601 to 12,081 ns)
============================ ================================================ ==========================================

The bench stops at its first error, so the first fault shows only at power-up. Run again with
Verilator's error limit raised, the same binary also reported "ring frame given while the ring is in
reset" at 8,153, 8,163 and 8,173 ns, edges 3 to 5 after the reset within a word, which passed on parts
5 to 7 of word 4, and again after the later ring resets that found frames on the ring (from 17,993,
34,253 and 34,773 ns on). The load's own check did not fire, because the map writes were refused in
the reset.

In Verilator the second fault shows only after the short pulses. Each pulse follows a word of which
only parts 0 to 3 were written, inverted. A word sent again in order, as in a load, overwrites the stale
parts before it completes, so the two mid-load resets cannot show it. After a pulse the run writes parts
4 to 7, which then complete the word on the core side with the stale inverted parts, and the last pass,
served from that map, differs at the five words so written. In the four-state simulator every run fails
earlier, for another reason: the ring reset is the only reset of the gathered part mask, so without it
the mask stays unknown from power-up, and the bench's check of the control outputs after reset finds
``pix_ready`` unknown ("control output unknown after reset"). The short pulses are still the only
check that sees the kept parts themselves.

Sign-off with the corrected bench
---------------------------------

The sign-off command's own runs of the corrected bench, its coverage, mutants, gate-level runs and
faults, for all three configurations, are those of the release run signoff-09.

Not run
-------

The gate-level runs, coverage and mutants ran only at each configuration's own period, and the faults
only on the grade's RTL at 0.800 ns. The old rule was tried with the new placements in Verilator
only.

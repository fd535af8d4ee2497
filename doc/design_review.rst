===========================
Berneray-PRM design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it, and again after the
changes that followed. Each finding was shown with a failing case. R1 to R9 come from the first review,
S1 to S6 from the second, G1 to G3 from the review of the 1,250 MHz grade's plan, L1 to L4 from the review of
the low-power build's plan, P1 to P8 from the review of that build's RTL change, which was reviewed
from the requirements, the specification and the change alone, and O1 to O3 from the review of the
portrait derivative's plan. M1 and M2 are faults of the ring-to-core crossing that were found in the RTL
of every release after its layout, each with its failing case. The specification carries every fix, and the last column names the main bench
runs (``+test=NAME``) and the own tests that cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a steady offset of x +0.25 px and y +0.3 px every beat writes words ``2k`` to ``2k+2`` of two
       rows, so the banks of one half are written on every beat and the clears find no free write slot.
       The rate falls to about 6.4 pixels a cycle.
     - serious
     - A fresh bit for every word. A retire read sets it, an update of a fresh word takes zero without a
       macro read, and its write clears the bit. The retire budget is two words a beat.
     - ``steady``, ``workload``, the model's check that no pass asks a bank for two words
       (``model/test_model.py``), and the port use of each bank on ``steady`` (``tests/unit/probe_tb.sv``)
   * - R2
     - Beams 40 to 43 at dy -0.75 px and 44 to 47 at +1.25 px touch rows ``r-1`` to ``r+2`` and need two
       passes. Under a single registered stall, stage 8 cannot hand on the first pass and keep the beat,
       so one row's shares are lost, and a lookahead that reads the held beat again stalls for ever.
     - serious
     - Two hold scopes. A conflict holds stages 1 to 8 while stages 9 to 13 take one pass a cycle, and the
       pass count is taken once, as the beat enters stage 8.
     - ``conflict``, ``tests/unit/merge_bank_tb.sv``
   * - R3
     - Two stripes of three rows with samples s0 to s5. The plan took ``R+1`` samples a stripe, so the
       second stripe used the wrong samples and then waited for s6 for ever, and the last rows of the final
       stripe never became final.
     - serious
     - Sample ``r`` is the error at the end of row ``r``, the first row of a stripe is flat, and the last
       rows of a stripe become final once its last beat has left the banks.
     - ``short`` (every row out, no stall at the end), ``tests/unit/front_tb.sv``, and the trace buffer's
       count at every stripe end (``tests/unit/probe_tb.sv``)
   * - R4
     - A map load right after a swap request overwrote the map about to serve, and a swap between two
       writes of one word split the word between the maps.
     - serious
     - The ring address names the map. Writes to the serving map or during a pending swap are refused,
       a swap is refused while a word is partly gathered, and a pending swap takes effect on the stripe's
       last beat with the loader idle.
     - ``maps``, ``tests/unit/ring_map_tb.sv``
   * - R5
     - A pipeline read in cycle ``n``, a stall in ``n+1`` and a retire read of the same bank in ``n+1``
       left stage 11 with the retire's word. The map word had the same exposure.
     - serious
     - The data of every macro read is captured in the next cycle, held or not, and stage 11 and the map
       path take the captured data while held.
     - ``stalls``, ``tests/unit/merge_bank_tb.sv``
   * - R6
     - The gate enable "valid and not stall" either repeated a stripe's last beat in every later stage or
       never moved a beat out of an empty stage.
     - serious
     - Data registers load when a beat arrives and the stage is not held. Valid bits load at every edge
       without a hold.
     - ``stalls`` (gaps of one to three cycles, idle time after the last beat), ``workload`` (idle window),
       and no lane register changing in the idle window (``tests/unit/probe_tb.sv``)
   * - R7
     - The kit's only model of ``fakeregfile_128x64`` is single-port, ORs writes into the word and drives
       unknown data when idle, so clears would change nothing and the netlist could not bind to it.
     - minor
     - Our own 1R1W model on the LEF's pins, with the write mask, output held while not reading, and
       unknown data for a read and a write of one address at one edge.
     - ``tests/unit/merge_bank_tb.sv``, gate-level runs of the main bench
   * - R8
     - A 3 ns ring reset reset one side of the crossing before the other and replayed five old entries.
       A reset 200 ps before an edge let a registered ready complete a transfer into logic in reset. A
       mirror read right after a ring reset returned stale data with ``ack``.
     - minor
     - Each side of the FIFO stays in reset until the other has seen it. The domain's synchronized reset
       gates every ready and valid (see S5). Mirror reads get no ``ack`` until the first refresh.
     - ``reset_core``, ``reset_ring``, ``tests/unit/ring_map_tb.sv``, ``tests/unit/latency_tb.sv``
   * - R9
     - Sixteen chains balanced within one flop and each in one clock domain cannot both hold with a few
       hundred ring flops and several thousand core flops.
     - minor
     - Chains are balanced within one flop inside each domain, and no ring chain is longer than the core
       chains.
     - floorplan and scan check in CI, scan shift simulation
   * - S1
     - Two stripes of 64 rows, every dose 255, dy +8/16. The shares that fall below the first stripe's
       last row land in the row id of the next stripe's first row, which then reads 255 instead of 128.
     - serious
     - The row id skips two after each stripe. The two overhang rows are dead rows, cleared by the retire
       unit without output, and their shares count as dropped.
     - ``overhang``, ``model/test_model.py``
   * - S2
     - After a reset no stripe is open. A swap that waits for a stripe's last beat can only take effect
       after the first stripe, which the wrong map then serves.
     - serious
     - A swap that reaches the core with no stripe open takes effect at once, and ``pix_ready`` is low in
       that cycle.
     - ``maps`` (first image swapped in before the first beat), ``tests/unit/ring_map_tb.sv``
   * - S3
     - With one capture register for each bank, a retire read in the cycle after a held pipeline read
       loads the retire's data over the held beat's.
     - serious
     - Retire reads return their data on a separate path. The pipeline's capture register loads only after
       a pipeline read.
     - ``stalls``, ``tests/unit/merge_bank_tb.sv``
   * - S4
     - Back-to-back stripes of three rows. With row ids restarting at each stripe, the second stripe's
       first row (id 0) meets a retire pointer still on the first stripe's rows and is held by the slot
       check, while those rows wait for the second stripe to end them.
     - serious
     - Row ids run on across stripes. A stripe ends when its last beat has left the bank pipelines, which
       makes its last rows final without further input. The slot check needs only rows at least six back.
     - ``short``, ``overhang``, ``steady`` (slot stall count)
   * - S5
     - The synchronizer's output falls at any time in the cycle into registers with synchronous reset, so a
       late reset reaches some of them at one edge and others at the next, with no timing check (a valid
       bit cleared while its data loads).
     - minor
     - Two plain flops follow each synchronizer, so the reset is asserted and released on clock edges, and
       the same reset gates the handshakes. Transfers at the first two edges after assertion complete into
       logic that is still running.
     - ``reset_core``, ``reset_ring`` (short pulses at several phases), ``tests/unit/latency_tb.sv``,
       ``tests/unit/ring_map_tb.sv``
   * - S6
     - A map write acknowledged on the ring just before a core reset was emptied from the FIFO with the
       core's side, so an image could miss a word although every write had been acknowledged.
     - minor
     - A core reset pauses the FIFO's read side and keeps its entries and the partly gathered word. Only
       a ring reset empties the FIFO.
     - ``reset_core``, ``tests/unit/ring_map_tb.sv``
   * - G1
     - The reset bound on ``rst_n`` and both crossing bounds were typed as 909 ps. Carried into the
       1,250 MHz grade, ``rst_n`` falling 10 ps before an edge reaches the input stage's reset in 300 ps
       but ``pix_ready`` at the rasterizer only at 885 ps, after the second edge at 810 ps, so a beat is
       taken while the logic behind it is in reset, and a Gray pointer may show two steps to its reader.
     - serious
     - The grade's functional constraints define ``clk`` once and derive every bound that stands for a
       core period from it (800 ps). The ``ring_rst_n`` bound stays one ring period.
     - the constraints check (``make check-constraints-1250``) with its two bad inputs, the grade's fault
       ``core_period_typed``, sign-off timing of the grade, and ``reset_core`` and ``reset_ring`` on the
       grade's RTL
   * - G2
     - The drop-in list kept the outline, pins and mesh but not the clock insertion delay on which the
       port budgets rest. A tree 17 ps earlier leaves a pixel input 373 ps in place of 390 ps at the chip
       top, and one 18 ps later leaves the outputs 347 ps and moves hold across the boundary by as much.
       The block's own sign-off cannot see it, since its reference register moves with its tree.
     - serious
     - The mean clock arrival at the core registers stays within 5 ps of the 1.1 GHz grade's at SS and
       FF, with the port budgets' reference register at the mean. The grade's tree has a stronger root
       to hold it there.
     - the clock arrival check (``make clock-arrival-1250``) and its bad input, the top-level check on the
       grade's views
   * - G3
     - The grade's targets fixed the outline but left out the starting utilization. Synthesis at 800 ps
       and one more lane stage add about 400 um2, about 53.5 to 54% of the same core.
     - medium
     - At most 52% of the same core at the start. Timing is closed by threshold voltage and sizing in
       the layout, and the grade is synthesized at a higher effort that meets the clock in less area.
     - the floorplan check on the grade's synthesized netlist and layout
   * - L1
     - The plan's means could not reach 10.38 mW. Most of a leaf buffer's power is the switching of the
       flops' own clock pins, so fewer leaves save only 0.5 to 0.7 mW and smaller heads at most
       0.35 mW, while the flops' 5.39 mW had no means. The breakdown also counted leakage twice and
       said that every gated subtree had a head buffer.
     - serious
     - The budget is given by cell group and unit with internal and switching power apart, from the
       sign-off power report. The flops get means of their own, which come first: lane stages 4 to 6
       are not clocked for a pixel of zero dose, and the merge's share registers load only behind their
       request bit.
     - the power budget of each run (``tests/power/budget.py``, runs power-01 and power-02) and the
       sign-off goal ``cell_power_mw``
   * - L2
     - The clock tree changes make the clock later, and a root can only add delay. Larger leaf clusters
       and smaller heads move the mean arrival about 20 ps late at SS and 9 to 10 ps at FF, against a
       5 ps limit, and moving the gated subtrees against the ungated flops and the macro clock pins
       eats into the +9.4 ps of hold at FF across gates.
     - serious
     - The head buffers go where a gate can drive its leaves, which makes the clock earlier, and the
       root is then sized to put the mean back. The clock tree stage measures the mean and stops if it
       lies over 5 ps from the 1.1 GHz grade's figure at that stage.
     - the clock tree stage's own measure, the clock arrival check on the final layout
       (``make clock-arrival-lp``) with its bad input, and hold at FF at sign-off
   * - L3
     - The locked limits fixed the formula of the power goal but not the run, mode or corner, which
       the project's configuration could set. The SS corner scales the figure by about 0.81, the shift
       mode runs the workload at 10 ns, and a window over the turnaround passes trivially.
     - serious
     - The limits fix the run (``test=workload``, whole), the mode (``func``) and the corner (``TT``).
     - the sign-off power check, which prints the run, mode and corner that it used
   * - L4
     - The plan called release 1.1's clusters the tool's default. The flow sets clusters of 32 within
       20 um, and with gated nets of about 53 flops the diameter is what binds. The 60 ps limit is judged
       at TT on extracted parasitics, while the flow times SS and FF.
     - medium
     - The cluster diameter and size are the settings, and the leaf slew is held at SS with margin for
       the limit at TT after routing.
     - clock-pin slew at TT after the clock tree stage and on the final layout (``flow/clock_slew.tcl``),
       and the sign-off clock slew limit
   * - P1
     - For a pixel of zero dose the lane's ``l7_dxi`` and ``l7_dyi`` keep an earlier pixel's offsets, so
       the lane alone is no longer equal to release 1.1's lane. The merge reads these offsets only
       together with the lane's nonzero shares, or in stage 8 with a cleared request bit.
     - minor
     - Accepted. The specification says that the offsets of a pixel of zero dose are undefined, and no
       bench compares them.
     - every bench run on the build's RTL, and the equivalence of the final netlist with the build's RTL
   * - P2
     - The change adds logic that is neither a gate enable nor a valid bit feeding one. The lane's
       stage-7 share zeroing and dropped-share count take the live bit, and stage 8 of the merge keeps a
       request bit for each row group that masks its shares out of the sums. Without any of the three,
       a pixel or share that was not loaded is taken stale.
     - minor
     - Kept, since the results need them. The specification names each of them. An enables-only variant
       that clocks the doses of stages 4 and 5 for every pixel would save less.
     - the faults ``lp_zero_dose_stage3`` and ``lp_share_neighbour_request`` of the build's sign-off, and
       the mutants drawn on the build's RTL
   * - P3
     - The request mask lies on the merge's worst path, from ``s8_pass`` through the stage-8 routing to
       the stage-9 sums.
     - minor
     - Left to the layout's repair, which closes it.
     - sign-off setup timing of the build
   * - P4
     - The change adds 48 flops and 40 clock gates to a core that the 1.1 GHz grade fills to 51.81%,
       about 45 um2 below the 52% limit.
     - medium
     - The build is synthesized for area and held to 52% by the floorplan check.
     - the floorplan check on the build's synthesized netlist (``make check-floorplan-lp``)
   * - P5
     - The 40 new gates are clocked in the stage turnaround too, while full-load power falls, so the idle
       share rises on both counts.
     - medium
     - Measured again on the build.
     - the idle power check on the build's final netlist (``make idle-power-lp``)
   * - P6
     - The stage-5 gate of a lane now clocks only the live bit and the clamp flags. The fault that ungates
       lane stage 5 in release 1.0's sign-off would catch far less on this build.
     - medium
     - That fault belongs to release 1.0's configuration and does not run on this build, whose own
       faults are the two above.
     - the build's faults and mutants at sign-off
   * - P7
     - The live bits, the request bits and the share registers have no reset, and a lane's registers of
       stages 4 to 6 stay X until its first pixel of nonzero dose. The gate enables stay known, because
       the stage valid bits are low while a live bit is X.
     - minor
     - Accepted, as for every data register of the pipeline.
     - the four-state reset run on the build's RTL and final netlist (``make xcheck-lp``) and every bench
       run in the four-state simulator
   * - P8
     - The specification's rules for clock gating and valid bits no longer describe stages 4 to 6 and
       stage 8, and register names of the merge change.
     - minor
     - The specification describes the build's gating in its own section.
     - the constraints match of the build's layout logs, which fails on a constraint that names nothing
   * - O1
     - ``ring_clk``, ``ring_rst_n`` and ``ring_node_id`` stood on the west edge, which abuts the
       neighbouring channel. Channel 5's west edge had 57 pins and channel 4's east edge only the 51
       ``ring_out_*`` partners, so six pins had no partner and no chip wire could reach them through a
       seam of no width. Channels 1 to 15 would get no ring clock, reset or node number, no map could
       be loaded and no register read.
     - serious
     - Only the 51 frame fields cross an abutted edge. The ring's clock, reset and node number enter at
       the west end of the south edge, and the frame path between neighbours is timed at the chip top
       with the Liberty models.
     - the derivative's floorplan check on the pin sides and on each ``ring_out_*`` pin at its
       partner's height, layer and shape (``make check-floorplan-portrait``, with a pin one track off
       and ``ring_clk`` on the west edge among its bad copies, ``make floorplan-bad-portrait``); the
       abstract's abutment check (``make lef-abutment-portrait`` and ``lef-abutment-bad-portrait``);
       the top check with two abutted channels timed through the ring at SS and FF under 50 ps of
       ``ring_clk`` skew (``make top-check-portrait`` and ``top-check-bad-portrait``)
   * - O2
     - The outline was sized as 11,907.7 um2 of cells and macros over 52%, but the flow's own measure,
       which takes the macros' LEF outlines, gives 51.23% for the same netlist in the 1.1 GHz grade's
       core. The planned core of 123.24 by 185.84 um would have come out at about 52.5%.
     - medium
     - The floorplan stage sizes the outline by the flow's measure at 52%: 126.144 by 189.270 um, with a
       core of 123.984 by 187.110 um at 51.86%, under the 24,162.3 um2 ceiling.
     - the derivative's floorplan check on the starting utilization (51.5 to 52% by the flow's measure)
       and the aspect, with a core one row short among its bad copies; the sign-off goal
       ``die_area_um2``
   * - O3
     - Abutted channels sit at a pitch equal to their width. A width of 125.388 um is 2,612.25 M5
       tracks and 1,959.19 M7 tracks, so in 12 of the 16 channels the north and south pins would lie
       off the chip router's grid.
     - medium
     - The width is a multiple of 1.728 um, the least common multiple of the site width and the M3, M5
       and M7 pitches (126.144 um is 73 times 1.728 um).
     - the derivative's floorplan check on the die width, with a width off the grid among its bad
       copies
   * - M1
     - Map 1 serves. ``ring_rst_n`` is low for two ring cycles, and ``rst_n`` goes low for two ring cycles
       about 6.3 ring cycles after ``ring_rst_n`` rose, so the two resets never overlap. ``MAP_STATUS``
       then reads 0x10 and the next stripe is computed with map 0's offsets, because the rule for both
       resets read the ring FIFO's reset handshake, whose level stays up after the ring reset has ended.
       Any core reset up to 7.5 ring cycles after the rise did the same.
     - serious
     - The map unit takes the ring reset itself through a two-flop synchronizer into ``clk`` for this rule,
       and keeps the handshake level for the FIFO and the loader. Resets whose in-reset periods overlap
       count as both, with three core cycles at either end in which either outcome can occur.
     - ``tests/unit/ring_map_tb.sv`` (core resets 4.0 to 8.0 ring cycles after the ring reset, and
       overlapping resets at 1.0 and 3.0), with ``make unit-bad`` showing it fail on the handshake rule
       (``tests/faults/both_resets_from_handshake.patch``)
   * - M2
     - A ``SWAP`` is acknowledged 1.5 to 2.5 core cycles before the edge that accepts a stripe's last beat,
       and the next stripe follows back to back. The swap still crosses the FIFO's synchronizer when that
       beat is taken, reaches the map unit after the next stripe's first beat, and serves only the stripe
       after it.
     - serious
     - ``pix_ready`` stays low for the four cycles after the edge that accepts a stripe's last beat, the
       longest that a swap acknowledged before that edge takes to reach the map unit, so it takes effect
       with no stripe open. At full rate a stripe boundary then costs about 18 cycles against 22 before,
       because the slot check holds the next stripe's first rows for less.
     - ``tests/unit/ring_map_tb.sv`` (swap acknowledged 0.30 to 4.05 core cycles before the last beat, with
       the real input stage), with ``make unit-bad`` showing it fail without the wait
       (``tests/faults/no_stripe_turnaround.patch``)

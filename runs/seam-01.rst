seam-01: DRC and metal across the seam of two abutted channels
===============================================================

In a row of channels of the derivative, each channel's east edge abuts the next channel's west edge, and
the seam between them has no width. The top check (``make top-check-portrait``) joins the two abstracts
and times the ring across the seam, but until this run nothing had looked at the layout itself there.
``tests/checks/seam_check.py`` now reads the final GDS twice, the east copy at x = 126.144 um, both
unrotated, and checks two things. It runs the platform's KLayout DRC deck, as installed with the flow,
over a window across the seam from the south edge to the north edge, and over the same window with one
channel alone, first the west one and then the east one. A marker of the pair window that neither
channel's own window has at the same place is a failure. It then takes every piece of metal that reaches
the seam on either side and requires a partner on the other side on the same layer and over the same
span, of the same net, with each ``ring_out_*`` meeting its ``ring_in_*`` and VDD and VSS meeting
themselves. Geometry comes from the GDS, so an altered copy is caught, and nets come from the pins of
the final DEF. The GDS carries one label for each ring pin but only one for each supply net, so it
cannot name the 37 M8 straps at each edge. A piece of metal at the seam that lies on no pin of the DEF
is a fault of its own.

The run used the derivative's layout from a ``make release`` at commit 7b4d796, whose final DEF has the
MD5 3e9687b6c888dbb68558c2224b385de4, the same as portrait-03's. The check was first run by hand in a
work folder while that release run signed off the other layouts beside it, and then as ``make
seam-check-portrait`` and ``make seam-check-bad-portrait`` once it had ended (98 s and 8 min 9 s).
The release run signoff-13 runs both again.

The window
----------

The flow streams pin shapes on datatype 251, which the deck does not read, so the check first puts them
on the drawing layers (102 shapes on M4, 228 on M5, 74 on M8 and 24 on M9). Without this the ring pins
and the supply pins would stand outside the DRC.

The window's depth on each side was chosen from the reach of the deck's rules across the seam.

.. table:: Longest reaches of the deck's rules

   ========================= ================================================ =======================
   rules                     reach                                            window
   ========================= ================================================ =======================
   ACTIVE.LUP.1              30 um from a device to a tap                     not windowed, see below
   M8.W.5, M9.W.5            metal wider than 4 um both ways, found by two    6 um on M8 and M9
                             shrinks of 1 um
   M8.S.8, M9.S.8            1 um spacing                                     6 um on M8 and M9
   M7.W.2                    0.64 um maximum horizontal width                 3 um
   all others                at most 0.48 um across the seam                  3 um
   GATE.AUX.2, ACTIVE.AUX.3  1 mm, but along y only                           full height
   ========================= ================================================ =======================

A polygon that the seam joins can be up to 4 um on one side and a few nanometres on the other before
M8.W.5 sees it, so M8 and M9 need a window at least 4 um deep, and 6 um leaves 2 um to spare. On every
other layer 3 um is more than four times the longest reach. The cell layers cost the deck most of its
time, and the narrow window keeps them to the cells at the row ends (the core starts 1.08 um inside each
edge). A trial with 5 um on every layer took 203 s for the pair window against 101 s at 3 um, both
under the load of the release run.

ACTIVE.LUP.1 is the longest rule in the deck. It grows every device by 30 um, merges the result and
flags a merged region that holds no tap. Across the seam a neighbour can only add taps to a region, so
it can only clear a marker, except where a region without a tap meets another without a tap on the
other side. In the derivative each of the 515 rows that reach an edge ends in a ``TAPCELL_ASAP7_75t_R``
at that edge, and the windows hold those cells. The rule gave no marker in any of the three windows.

The windows are cut out of the layout, and the cuts leave markers of their own, such as cut vias and
cut cells. Since the pair and each channel alone have the same window outline, these come out alike in
all three reports. The check flattens each window, so that every marker is reported in the top cell
where it stands, and compares markers by rule and exact place.

Results
-------

The whole check took 92 s with the machine's load at about 4, of which 84 s was the DRC on the pair
window, and 98 to 119 s while the release run's sign-offs ran. The three DRC runs go side by side and
took at most 1.3 GB each.

::

    seam metal by layer, west and east channel: M4 51 and 51, M8 37 and 37
    matched across the seam: 51 of 51 ring_out pins of the DEF with their ring_in partners, 37 supply shapes net to net
    west window: 8691 markers, 6647 of them on the window's cuts, 1 within 1 um of the seam
    east window: 10361 markers, 7893 of them on the window's cuts, 0 within 1 um of the seam
    pair window: 19052 markers, 14540 of them on the window's cuts, 1 within 1 um of the seam
    ok   seam-check: the seam of two abutted channels adds no DRC marker, and its metal meets net to net (92 s)

Only M4 (the 51 ring pins) and M8 (19 VDD and 18 VSS straps) reach the seam, and every piece met its
partner over the same span. The pair window has exactly the markers of the two single windows, 19,052
against 8,691 and 10,361, and none of its own. About three quarters stand on the cuts. The rest lie
inside one channel, in the row-end cells and at the flow's via stacks (V2.M3.AUX.2, V4.M5.AUX.2 and
V5.M6.AUX.2 among them), which are the single channel's own classes. The one marker within 1 um of the
seam is a V5.M6.AUX.2 at x 125.136 um, 1.0 um inside the west channel.

.. table:: Markers by rule in each window

   ==================== ====== ====== ======
   rule                 west   east   pair
   ==================== ====== ====== ======
   ACTIVE.AUX.1_edges   61     49     110
   ACTIVE.WELL.EN.1     16     7      23
   GATE.AUX.3           61     49     110
   GATE.W.1             2      2      4
   GCUT.AUX.2           2025   2032   4057
   LIG.A.1              19     16     35
   LIG.GATE.AUX.1       1577   1570   3147
   LIG.S.4-5            38     7      45
   LIG.W.1              31     20     51
   LISD.A.1             4      0      4
   LISD.S.2             1      0      1
   LISD.W.1             4      1      5
   M1.A.1               7      3      10
   M1.S.2               35     10     45
   M1.W.1               51     32     83
   M2.A.1               10     8      18
   M2.W.1               9      7      16
   M3.W.1               0      1      1
   M4.S.3               4      0      4
   M4.S.5               2      0      2
   M4.W.5               14     0      14
   NSELECT.ACTIVE.EN.1  47     30     77
   PSELECT.ACTIVE.EN.1  48     30     78
   SRAM.LIG.GATE.OV.2   996    1003   1999
   V0.LIG.A.1           23     17     40
   V0.W.1               24     21     45
   V1.M1.EN.1           259    516    775
   V1.M2.EN.2           10     7      17
   V1.W.1               289    536    825
   V2.M2.EN.1           0      2      2
   V2.M3.AUX.2          516    516    1032
   V2.W.1               0      2      2
   V4.M5.AUX.2          1276   1276   2552
   V5.M6.AUX.2          178    144    322
   V6.M7.AUX.2          140    280    420
   V6.W.1               0      140    140
   V7.M8.AUX.2          399    1134   1533
   V7.W.1               0      378    378
   WELL.GATE.EX.1       515    515    1030
   all                  8691   10361  19052
   ==================== ====== ====== ======

The deck writes M1.S.2 under a blank name, and the check takes its name from the rule's description.

Bad layouts
-----------

``tests/checks/seam_check_bad.py`` first runs the check on the GDS itself, which must pass, and then on
four altered copies, each of which must fail with the expected line. All four were caught, in 8 min
41 s for the five runs.

.. table:: Altered copies of the GDS

   ================== ============================================== ==================================================
   case               alteration                                     line of the check
   ================== ============================================== ==================================================
   ``stray_metal``    an M4 stub from 0.2 um inside to the east      ``west channel: M4 at y 3.456 to 3.480 um touches
                      edge, on the track above ``ring_out_addr[0]``  the seam but lies on no pin of the DEF``
   ``ring_out_moved`` the metal of ``ring_out_addr[5]`` at the east  ``ring_in_addr[5] (M4, y 5.328 to 5.352 um) of the
                      edge one M4 track (48 nm) north                east channel meets nothing of the west channel``
   ``supply_short``   the first VDD strap stops 0.5 um short of the  ``VDD (M8, y 5.200 to 6.800 um) of the east channel
                      east edge                                      meets nothing of the west channel`` and ``M8.S.8
                                                                     in the pair window alone at x 125.644 to 126.144,
                                                                     y 5.200 to 6.800 um``
   ``supply_wide``    the same strap widened 1.25 um north and       ``M8.W.5 in the pair window alone at x 124.244 to
                      south over its last 3.9 um at the east edge    124.344, y 5.950 to 6.050 um``, with no fault in
                      and its first 0.2 um at the west edge          the metal across the seam
   ================== ============================================== ==================================================

``supply_wide`` is the case that sets the depth on M8. With the window at 3 um on M8 the same copy gave
no marker, because the pair window then held only 3.2 um of the joined metal.

A stray shape that stops short of the seam could not be made to fail the DRC. Six placements of an M4
rectangle beside ``ring_out_addr[0]`` were tried on short windows: on the next track, 10 nm short of the
edge or touching it, on the track after, half a track off, and as a 10 nm stub. None gave a marker of
the pair alone. The neighbour's metal at the seam stands only on the ring pin tracks and the M8 straps,
exactly where the channel's own does, and the deck's spacing rules on M4 to M9 measure between facing
edges only, with no corner-to-corner rule. The nearest neighbour metal on M1 to M3, whose rules do
measure corners, lies 67 to 72 nm inside its edge, beyond their 31 nm. ``stray_metal`` therefore touches
the seam and is caught by the metal check. A shape that crosses the die's edge stops the check at once,
since the GDS must span exactly the DEF's die.

What the check covers and leaves out
------------------------------------

- Two channels, not the row of sixteen. The channels are identical and unrotated, so every inner seam of
  the row is this one. The ends of the row, channel 0's west edge and channel 15's east edge, face the
  chip top and were not checked.
- No chip-level LVS and no extraction. Nets at the seam are read from the DEF's pins, so a short inside a
  channel to a seam pin would not show here. Each channel's own LVS is sign-off's.
- ACTIVE.LUP.1 is judged by the argument above and not by a 30 um window.
- The SRAM macros have no layout in the kit and stay empty cells in the GDS. The north-east map stands
  about 1.1 um from the east edge, and whatever metal it holds there is unchecked.
- The window and its depths were derived from the deck as installed. If the deck changes, they must be
  derived again, and the check does not notice such a change.
- The markers that the deck gives a single channel, which sign-off judges against a stock block's, are
  only counted here and not judged.

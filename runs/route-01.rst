route-01: pin access at the bank macros
=======================================

The first detailed route ended with 1,465 violations, every one of them at the pin edges of
banks 1, 2, 5 and 6::

    Corner Spacing M4 net:_011420_ net:VDD 143.3460 30.2160 143.3650 30.2400
    Metal Spacing M4 net:_011304_ inst:g_bank\[5\].u_bank.u_ram.u_macro ...
    [WARNING DRT-9910] 1465 violations are left after 9 rounds; this layout does not close.

A bank's signal pins are 24 nm squares on M4 at the macro edge, and its M4 supply rails
start 48 nm inside. Where an M5 track crosses a pin, the router drops a via onto it whose
enclosure breaks spacing to the rails. Banks 0 and 3 had no track inside their pins, banks
1 and 2 had one 6 to 10 nm from the edge. The macro stage now moves each bank by less than
half a track so that the first M5 track inside its pin edge lies 32 nm in. The abutting
middle pair moved apart by 8 nm at first, which left 18 spacing markers between their
obstructions, so the pair now moves as one (32 nm suits both of its edges).

The next route left 147 violations on banks 2 and 6 alone. There the router put vias in the
strip 24 to 100 nm inside the edge, between the pins and the macro's obstruction, because the
routes east of these two banks are the most crowded. Moving the whole array by 0.432 um and
by 1.296 um kept the markers on banks 2 and 6 (208 and 157), which rules out the core M5
straps. The strip is now closed to routing on M4 and M5 by an obstruction over each bank.

=================================  ==========  ==========  ==========  ========
Figure                             first       on track    pair moved  strip
=================================  ==========  ==========  ==========  ========
Router violations                  1,465       18          147         0
Detailed route time                45 s        47 s        44 s        19 s
=================================  ==========  ==========  ==========  ========

The obstruction is left out of the GDS, whose merge has no layer for it. The map macros
showed no violation and were not moved.

signoff-04: clean rebuild of commit 3f165bc
============================================

The commits after signoff-03 changed no RTL, constraint or layout setting. They added the bad-input
runs of the scan and reset checks to ``make signoff``, the integration notes and the README. To show that
the landed state signs off as it stands, ``make signoff NUM_CORES=8`` ran again in a fresh clone of
3f165bc with an empty build folder. It took 11 minutes 3 seconds.

::

    SIGNOFF PASS prm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ok   scan check fails on a cut chain
    ok   reset check fails when out_row_last loses its reset
    ok   idle-power: 1.867 of 25.048 mW, 7.5% of full load, at most 15%

Every figure of the command equals signoff-03's (setup +36.2 ps at SS, hold +8.5 ps at FF, IR drop
1.04%, 7.984 pixels a cycle), and every project check passed, the two bad-input runs included.

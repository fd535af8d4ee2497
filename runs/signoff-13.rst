signoff-13: release run of releases 1.0 to 1.4 with the manifest and the seam check, at 1e96eb0
=================================================================================================

``make release`` ran in a fresh clone of commit 1e96eb0, next to the project's folder so that the lock
check had its locked copy, with an empty build folder and an empty ``HOME``, alone on the machine. The
commit holds the manifest of the hand-off views, written from a release build of 7b4d796 earlier the same
day, and the derivative's seam check. The run started at 19:05:58 UTC and exited 0 after 86 minutes
35 seconds (5,195 s). The five layouts were built from their RTL by 19:15, the sign-offs and own checks
ran until 20:17, and the views, top checks, seam check and manifest compare until 20:32::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_portrait: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending in any configuration. The machine's memory in use, sampled every 10 seconds, peaked
at 37.0 GB at 19:17:58, with three sign-offs running. The run took 17 minutes longer than signoff-12,
of which about 11 minutes are the seam check and its bad copies.

.. table:: Final DEFs

   ================== ==================================
   release            final DEF, MD5
   ================== ==================================
   1.0                af88df5ac13e5797d5b25a5c081874a1
   1.1                a82284b5511db1d158167e51ff51ae65
   1.2 (grade)        bb8d25ed4aea5ed0d7cf52cb22da6f58
   1.3 (low power)    06ea7671404f6832ee6e1d286ab11389
   1.4 (portrait)     3e9687b6c888dbb68558c2224b385de4
   ================== ==================================

All five equal signoff-12's. Every figure in the five sign-off reports (112 to 118 each, run times left
aside) equals that of the release build of 7b4d796, and so the figures quoted from signoff-12.

Views against the manifest
--------------------------

``make manifest`` listed the nine views and the final DEF of each release and compared them with the
committed manifest. All 50 files were equal. The five GDS files were equal once their dates were left
out, as the manifest's header allows, and the other 45 files byte for byte::

    ok   release 1.0 prm.gds: equal apart from its 253 dates
    ok   release 1.1 prm.gds: equal apart from its 253 dates
    ok   release 1.2 prm.gds: equal apart from its 262 dates
    ok   release 1.3 prm.gds: equal apart from its 237 dates
    ok   release 1.4 prm.gds: equal apart from its 237 dates
    ok   manifest: 50 files of releases 1.0, 1.1, 1.2, 1.3, 1.4 equal to doc/manifest.rst, 5 of them apart from their left-out fields

The manifest was written in another folder (``/work/main`` against this clone) and about two hours
earlier, so neither the path nor the time reaches a text view. The user and the host were the same in
both runs and were not varied. ``make manifest-bad`` then judged three altered copies of release 1.1's
views against a manifest of its own::

    == other_line: 1 line of prm.lef altered
       <   SIZE 190.404 BY 126.9 ;
       >   SIZE 190.404 BY 126.936 ;
       DIFF release 1.1 prm.lef: 53236 bytes, MD5 6151aa358e47f5f96fd6d2ebefb0ae89 against 53234 bytes, MD5 ea6b370234970dafb88e44632fb881db
    ok   other_line: caught
    ok   cell_name: caught
    ok   dates_only: passed, the dates being left out
    ok   manifest-bad: all 3 altered copies judged as expected

Seam of the derivative
----------------------

``make seam-check-portrait`` gave the same result as run seam-01, in 97 s::

    matched across the seam: 51 of 51 ring_out pins of the DEF with their ring_in partners, 37 supply shapes net to net
    west window: 8691 markers, 6647 of them on the window's cuts, 1 within 1 um of the seam
    east window: 10361 markers, 7893 of them on the window's cuts, 0 within 1 um of the seam
    pair window: 19052 markers, 14540 of them on the window's cuts, 1 within 1 um of the seam
    ok   seam-check: the seam of two abutted channels adds no DRC marker, and its metal meets net to net (97 s)

``make seam-check-bad-portrait`` passed the GDS itself and caught all four bad copies: a stray M4 stub at
the seam, a ``ring_out_*`` pin one track off, a VDD strap cut short of the seam and one widened at it.

Other checks
------------

Every own check of the five sign-offs passed, and every bad input of them failed as it should. The top
checks caught 8 of 8 altered views for releases 1.1 to 1.3 and 12 of 12 for the derivative, with the
models within -1.7 to +0.9 ps of the flat block for release 1.1, -1.9 to +1.1 ps for the grade and
-1.4 to +0.6 ps for the build at setup at SS, as in signoff-12. The derivative's top check with two
abutted channels kept 52.2 ps of hold at FF across the seam with the east ``ring_clk`` 50 ps late. The
abstract pins of the grade and the build equal release 1.1's, and the derivative's abutment and IR drop
estimate checks passed with their bad inputs caught.

CI
--

``.ci/run`` on a fresh clone of 1e96eb0 with an empty ``HOME``, alone on the machine after this run,
passed 47 steps with none failed in 8 minutes 19 seconds (499 s, of which 492 s in its steps). On a
fresh clone of 38fea88, which adds the release notes and the new README, it passed the same 47 steps
in 7 minutes 41 seconds (461 s).

Not run
-------

The formal proof of the low-power build (``make lp-proof``), which ``make release`` does not run, and
the bench sweep were not run. The views were compared with the manifest, which comes from this day's
earlier build, and not with those of signoff-12, which were not kept.

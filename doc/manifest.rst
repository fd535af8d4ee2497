.. Generated file. make manifest writes it into the build folder with tests/checks/manifest.py
   from the views of a release run, and make manifest-update copies it here. Change the
   generator, not this file.

===========================
Berneray-PRM hand-off views
===========================

``make release`` writes the hand-off views of every release of ``prm`` into a folder of its own.
This list gives the size and MD5 of each view as a release run wrote it, and the MD5 of the final
DEF that the views come from. A chip team can check the files it received against it, and the
next release run compares its own views with it (``make manifest``). Which build each release is
stands in the release notes (Berneray-PRM releases). Folders are named from the build folder,
``build`` by default.

Left-out fields
===============

The text views hold no date, user, host or path, and the ``*DATE`` line of the parasitics is
written empty. Their headers name the layout tool and its version, and those lines are compared
like every other, so a new tool version shows as a difference.

The GDS stream is the only view with a date: the stream merge stamps the time of writing into
the library header and into the header of every cell. Those dates are blanked before the second
MD5 of the GDS is taken, and the compare judges the GDS by that MD5. Every other byte of every
view counts.

.. table:: Fields left out of the compare

   =========== ================== ================================================
   view        record             field left out
   =========== ================== ================================================
   ``prm.gds`` BGNLIB, once       last modification and last access time, 24 bytes
   ``prm.gds`` BGNSTR, every cell creation and last modification time, 24 bytes
   =========== ================== ================================================

Release 1.0
===========

Views in ``handoff-1.0``, written from the final DEF ``flow/6_final.def``.

.. table:: Release 1.0 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       92502100 9a032374283e78d988487811c238be41 6e7e00245d85c3442fba90e11b263ae4 253 dates
   ``prm.v``         6858377  6a19bdd2ec5a03d4043f765a0129fe34
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  140196   77e99f9a3dc93ed16894b491524b77ad
   ``prm_shift.sdc`` 144494   386dd1b89389b095a572c66aaeb3071e
   ``prm_SS.lib``    799801   fe897af1d8a2776682a812f8433bc491
   ``prm_FF.lib``    831142   5d89471de2d0ba1c45278587e5b6319d
   ``prm_SS.spef``   62254628 8a5fc39d33940d381d76361964011ae9
   ``prm_FF.spef``   62254612 22b20c2538d3e128528cba53bdcd6c30
   final DEF         88092102 af88df5ac13e5797d5b25a5c081874a1
   ================= ======== ================================ ================================ =========

Release 1.1
===========

Views in ``handoff``, written from the final DEF ``eco/flow/6_final.def``.

.. table:: Release 1.1 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       92506614 2b6d2f35723b6b3518d5cf67f02e11e6 b79b49af60bd20d93ec9c5f483facf26 253 dates
   ``prm.v``         6858445  545acb204984d09d64dadc18048a27eb
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  142122   ab40ced47ff46b0d8cb6c3a5e27bb9aa
   ``prm_shift.sdc`` 146438   c8a3516b176769127cc076b1666b73ea
   ``prm_SS.lib``    799772   190aaec6aa53313705f55b509ea5efc5
   ``prm_FF.lib``    831198   42fcf110d983c0f1c76502564213a9ec
   ``prm_SS.spef``   62258664 43fb8bea821e198cb72fefc5dca2f4e2
   ``prm_FF.spef``   62258648 9579b1c0c417b9e643f0ad32369808d6
   final DEF         88095406 a82284b5511db1d158167e51ff51ae65
   ================= ======== ================================ ================================ =========

Release 1.2
===========

Views in ``handoff-1250``, written from the final DEF ``grade_1250/flow/6_final.def``.

.. table:: Release 1.2 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       92796738 05ab5926cd1b1772ed3834f8fc2824d2 a81221a99df9c5d7a260464c392bb58c 262 dates
   ``prm.v``         6777241  5dff41db6dc10b3f016c2ead1d8684d5
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  137032   168a6bb26fef026f708f0c7f18e66460
   ``prm_shift.sdc`` 140998   34f5cc14fa33152c0a85db449f66e4d6
   ``prm_SS.lib``    787435   35efa35bb5d92f23da13290c36ff84fb
   ``prm_FF.lib``    789316   80ee17a919726f5daf826560efb3dec0
   ``prm_SS.spef``   62168784 78385d452129f6bc66cdadf10c8f93d5
   ``prm_FF.spef``   62168785 3934df149cd19da6de5dc9fe5962ed01
   final DEF         88188014 bb8d25ed4aea5ed0d7cf52cb22da6f58
   ================= ======== ================================ ================================ =========

Release 1.3
===========

Views in ``handoff-lp``, written from the final DEF ``lp/flow/6_final.def``.

.. table:: Release 1.3 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       91207178 ada08b81d2ef7a260468ba022c4380ec bb973eb10186bc53427dd91e543169d7 237 dates
   ``prm.v``         6548442  28d50aa8ab973dc7e7ea0248a37b6880
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  135022   176700ae9421a9f38dab768dde928bbb
   ``prm_shift.sdc`` 138818   aed67e35e1b2e17dbf7ed0d58be15019
   ``prm_SS.lib``    797419   f5d4307d1041607bab61e902eb026d4b
   ``prm_FF.lib``    810403   7739170248c0403cde90e21c379fea4a
   ``prm_SS.spef``   61972969 cda902a9e568a41a1e1b596b7ad08000
   ``prm_FF.spef``   61972968 5388f8d5e43dcfc8d2c6aa94fe6adf5b
   final DEF         87254161 06ea7671404f6832ee6e1d286ab11389
   ================= ======== ================================ ================================ =========

Release 1.4
===========

Views in ``handoff-portrait``, written from the final DEF ``portrait/flow/6_final.def``.

.. table:: Release 1.4 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       90079776 f6acf98c7c19702fdcd1503a6e0d6425 fb4f63cfea1adad4a056d4d499d4df40 237 dates
   ``prm.v``         6606515  5a131c3524780a618dd7b3d8d19ffb97
   ``prm.lef``       55773    eda098651095f3b68b0102f153695c04
   ``prm_func.sdc``  138290   e0ebe4627cd064e5c32c575faa5c4103
   ``prm_shift.sdc`` 142298   572a26f568752da29e740d9e797d1f07
   ``prm_SS.lib``    775078   8a97c9465e5c60bdf0514309167dbb1b
   ``prm_FF.lib``    789393   07eb0235e438433e828cdc655bbe0b66
   ``prm_SS.spef``   61367311 4922946f973af138e224e542f750df57
   ``prm_FF.spef``   61367373 cb084753b315e06516e232e2eaeed77f
   final DEF         86293094 3e9687b6c888dbb68558c2224b385de4
   ================= ======== ================================ ================================ =========

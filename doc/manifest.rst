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
   ``prm.gds``       92042008 532a03d8adf0843d475ee1ee02ccfdf7 e31fee722e9af0e0cee1314ad70f8112 246 dates
   ``prm.v``         6852671  2e6933d2751e624aedcb2a9feb67b844
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  136578   1f377fee5846201f9e03547a44b8e1f7
   ``prm_shift.sdc`` 140570   20b0a423a4368392767b7b7547fc783b
   ``prm_SS.lib``    811772   6b92d7ebb45e6a13763dd8dd2e562d57
   ``prm_FF.lib``    811316   125b54e22202182b8d3d6c48762c4501
   ``prm_SS.spef``   62250741 4b4a165d7bd59a715dcc9d11bb3102e9
   ``prm_FF.spef``   62250778 c13f309fc97a631ca1b8aac84950406a
   final DEF         87750494 c0faa8affcbcd30471e283eaece6be8f
   ================= ======== ================================ ================================ =========

Release 1.1
===========

Views in ``handoff``, written from the final DEF ``eco/flow/6_final.def``.

.. table:: Release 1.1 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       91848180 1ec1e17c8bbac0417d3253a2f20fddc4 63b9ec2267cf6e1786a3f8b31b3bad5b 242 dates
   ``prm.v``         6887371  5653fd1aca9cbd956a31037576f0c913
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  136176   dc34bc67e7591ee033a2f9396d633342
   ``prm_shift.sdc`` 140134   e1ce890136e06be7658fb5debacd60b6
   ``prm_SS.lib``    811285   dedd46c98825adfda22fd2ae044774ac
   ``prm_FF.lib``    820271   046ff01fc9fd4c70d162942d98f22e30
   ``prm_SS.spef``   62885750 9e73f7d2253e2b6fec570f954d790cb2
   ``prm_FF.spef``   62885952 e6d64a46e8c74ef2bbc5759b73490339
   final DEF         87681520 17b20990ab0a948589d455510eeeac53
   ================= ======== ================================ ================================ =========

Release 1.2
===========

Views in ``handoff-1250``, written from the final DEF ``grade_1250/flow/6_final.def``.

.. table:: Release 1.2 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       92952188 6407200a6a94363727d56f4cea7b45e0 7b01fb5d67613aaa9055c5db9eaed15f 273 dates
   ``prm.v``         6801503  46db8e9faffc7539388cdeeb5b0fb686
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  138290   8d49d93bd119822d9690723dd60c7ae5
   ``prm_shift.sdc`` 142298   c4f830692f99273058b7b6365891077a
   ``prm_SS.lib``    808870   25f2a9161b2079fe897d68940d9e4211
   ``prm_FF.lib``    806220   e38cc4279fbb1ef64bf0c510f53c0b05
   ``prm_SS.spef``   62084317 8e5f727bd1dbd0eb3508b496dc64cb58
   ``prm_FF.spef``   62084361 2afda153bbdc62715aedcaeb7dc64575
   final DEF         88230717 9924d4ac0be02e37d8d1ceeaf9b4305d
   ================= ======== ================================ ================================ =========

Release 1.3
===========

Views in ``handoff-lp``, written from the final DEF ``lp/flow/6_final.def``.

.. table:: Release 1.3 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       91280322 4356879740b06f45f87f4282671fb637 54c8d640a724622821f053d6e3b9e0cb 248 dates
   ``prm.v``         6528964  952f6de75e86191dfef36a46e47075cb
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  143328   a1d2b9bb8226acc4905723486a21acc5
   ``prm_shift.sdc`` 147746   6817f0455d22ea5eca6351727882ab17
   ``prm_SS.lib``    809175   c87cc84ce16cfaaec50868b3941b04e4
   ``prm_FF.lib``    836576   7d1583549b614048e9e1df8b1e417874
   ``prm_SS.spef``   61609167 2b8ccff6febc88cf7da813653920bcf1
   ``prm_FF.spef``   61609120 f139cdd550eb133c7702d34f54cda75f
   final DEF         87233740 e4af63063cb0ca350f7293a16217dc92
   ================= ======== ================================ ================================ =========

Release 1.4
===========

Views in ``handoff-portrait``, written from the final DEF ``portrait/flow/6_final.def``.

.. table:: Release 1.4 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       90378310 550969f53b4441dd0397107134a14b5f 666547dc3ddc1b944c3d579f0dda17c3 236 dates
   ``prm.v``         6697531  c11d6ce985cb6a9e0ad5a728618d8a17
   ``prm.lef``       55748    b5129b971de29fa2cff958b514ab0e0b
   ``prm_func.sdc``  139820   6e0fcaab647b5e2592040194f2f10123
   ``prm_shift.sdc`` 144054   931e0f031b93c54253edc680e08d6183
   ``prm_SS.lib``    798273   c621af586b94c87e39a1d01ab3a2bc1a
   ``prm_FF.lib``    806764   f7aed258aa60233300fefbf3edf2d2c5
   ``prm_SS.spef``   61349924 31b068632aad130e729bc02043802ea0
   ``prm_FF.spef``   61349927 839d0b5c69b349639a4bfc023b8a13f8
   final DEF         86460265 cc42f964a42a3117507290ded1aeaf9d
   ================= ======== ================================ ================================ =========

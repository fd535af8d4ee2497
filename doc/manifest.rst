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
   ``prm.gds``       92042008 dd5855d8b7df97cb1e2828548b1a8494 e31fee722e9af0e0cee1314ad70f8112 246 dates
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
   ``prm.gds``       91848180 50ad883f3ba0fc4d896e3cec51d62376 63b9ec2267cf6e1786a3f8b31b3bad5b 242 dates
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
   ``prm.gds``       92580164 955c64ea1ebc44dc11e7da6cad7094dd d7ca857f7e38f836d5c81f311b46c662 267 dates
   ``prm.v``         6819783  9731cf1710b8364b78ad866d813aab12
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  141000   e488b1484a919417e2a01125c7b08259
   ``prm_shift.sdc`` 145366   459ee89ef59304e86a8fccdd44104ab5
   ``prm_SS.lib``    797816   b5a9a882550a93acf1836a322a188274
   ``prm_FF.lib``    789963   a8151ffbd6a8db10cb02a11b58c84b83
   ``prm_SS.spef``   62782735 afad1f166b5c4e2d4372242b49f76747
   ``prm_FF.spef``   62782793 c6fc149fc488c22e59a34e2e8b0bbc3f
   final DEF         88038413 5347f6d57e744e9161142b72fa7b81e7
   ================= ======== ================================ ================================ =========

Release 1.3
===========

Views in ``handoff-lp``, written from the final DEF ``lp/flow/6_final.def``.

.. table:: Release 1.3 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       91594106 59695988f5e83ae4a38be1cfdae41ffc d45ea7ac4bfcd6bf32e7d83c420c51a2 237 dates
   ``prm.v``         6551469  650e87e7c5a9635cf86122f303f40fac
   ``prm.lef``       53234    ea6b370234970dafb88e44632fb881db
   ``prm_func.sdc``  141318   93212a8c32a6872dd869875a09cb4e5b
   ``prm_shift.sdc`` 145566   e7ceabff2353840907c94a84196b7719
   ``prm_SS.lib``    785465   8a4f13538cf2aec46036d93d430ad596
   ``prm_FF.lib``    786799   2864a8aa7546566284263c8e9f88dd8e
   ``prm_SS.spef``   62155107 89f9a16854405637f1282fc36b24b0a5
   ``prm_FF.spef``   62155120 c938e63babe0d13bd3a3b5e6aafbb319
   final DEF         87618237 5461b7400dd058cf15d4594cb6c0e04e
   ================= ======== ================================ ================================ =========

Release 1.4
===========

Views in ``handoff-portrait``, written from the final DEF ``portrait/flow/6_final.def``.

.. table:: Release 1.4 views

   ================= ======== ================================ ================================ =========
   file              bytes    MD5                              MD5 without left-out fields      left out
   ================= ======== ================================ ================================ =========
   ``prm.gds``       89637870 f7b3a1948d38f5f5980c015d1cc3ceab 405c8fc2f00f9ae24e972486577e4bca 236 dates
   ``prm.v``         6674259  942570d3766bb1b2f3b33f42665d5194
   ``prm.lef``       55748    b5129b971de29fa2cff958b514ab0e0b
   ``prm_func.sdc``  138238   5fc5ae7d9f64951c08e453270a77bbc8
   ``prm_shift.sdc`` 142306   8a68e05ced8239b2e371078968a71905
   ``prm_SS.lib``    753236   acb1e0e30061b5a4693a06d833e55d46
   ``prm_FF.lib``    753049   188d9619a019fb7c87e3c160b76139ec
   ``prm_SS.spef``   60981386 d73aa991ddd2aaed63baffab17587ac6
   ``prm_FF.spef``   60981478 affaa88859fee5299bedc981d38996f3
   final DEF         85906938 d404fa7202859c4f5b5ede6aaa2c0d7b
   ================= ======== ================================ ================================ =========

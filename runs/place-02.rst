place-02: scan_en timing in the layout stages
==============================================

The RTL had moved on to 46,193 cells (11,068 flops). The placement stage now refuses
unconstrained endpoints, and its first run stopped there::

    Warning: There are 11236 unconstrained endpoints.
      u_trace.read_ptr[0]$_DFFE_PP_/SE

The layout stages free ``scan_en`` from its case analysis, so that it gets a buffer tree and
the chains get hold repair, but it had no input delay in the functional constraints. The
stages now give it an input delay of 0 against ``clk`` after reading the SDC.

Freeing ``test_mode`` the same way timed the reset bypass from ``test_mode`` to
``ring_out_valid`` at the core period against a 5 ns ring budget::

    ring_out_valid (output)              -4091.00   85.30 -4176.30 (VIOLATED)

That path exists only in shift, where it has 10 ns, so ``test_mode`` stays held low in
layout.

=====================  ==============  ============
Figure                 before          after
=====================  ==============  ============
Unconstrained ends     11,236          0
Worst setup            -4176.3 ps      +3.6 ps
Total negative slack   -4177.0 ps      0
Worst hold (ideal)     -6.7 ps         -6.6 ps
=====================  ==============  ============

Worst setup slack by unit after the fix: lanes +3.6 ps (``l7_drop_n`` and the share
products), merge +41 ps, stall +49 ps, banks +64 ps, retire +69 ps. Hold misses are on the
pixel and ring inputs under ideal clocks and are left to the clock tree stage.

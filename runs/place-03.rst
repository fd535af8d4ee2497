place-03: synthesis at high effort
==================================

Synthesis estimated the clock missed by 20 ps on the retire output path and suggested a
higher effort. The same flow with ``SYNTH_EFFORT=high`` gave a netlist of 47,096 cells that
placed worse than medium effort::

    worst slack max -27.48
    tns max -170.67

=====================  ==============  ==============
Figure                 medium          high
=====================  ==============  ==============
Cells                  46,193          47,096
SLVT share             7.8%            6.2%
Placed worst setup     +3.6 ps         -27.5 ps
Placed TNS             0               -170.7 ps
=====================  ==============  ==============

Medium effort stays the default. The difference lies within the spread that synthesis
itself gives for a small change, so it says little about effort in general.

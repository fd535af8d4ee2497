cts-01: macro clocks and scan_en on the first clock tree
=========================================================

The first clock tree stage lifted the 18 SRAM clock pins off ``clk`` before the tree was
built and hung each on the nearest ungated register leaf afterwards. Most flops sit behind
clock gates, so only 25 ungated leaves exist, and up to six macro clock pins of 25 fF each
landed on one leaf. Bank 5 was then clocked far behind its flops::

    526.73 source latency g_bank[5].u_bank.u_ram.u_macro/rclk ^
   -213.29 target latency g_bank[5].u_bank.read_capture[0]$_DFF_P_/CLK ^
    -238.11 hold g_bank[5].u_bank.u_ram.u_macro/waddr_in[2]

With the pins left on ``clk``, the tree builder takes them as sinks of the register tree and
gives each its own leaf buffer. All 18 then lie within 9 ps of the register mean at SS and
FF (flop latency 251 to 273 ps at SS), and the stage now stops if one lies further than the
skew bound of 45 ps.

The same run padded the hold of every scan flop's SE pin, because the layout stages gave
``scan_en`` an input delay of 0 against the ideal clock edge, 250 ps ahead of the tree. The
stage now counts ``scan_en`` from the registers' mean clock arrival, as the SDC does for the
other ports.

==========================  ==============  ==============
Figure                      before          after
==========================  ==============  ==============
Macro clock offset, worst   +270 ps         +9 ps
Hold buffers after tree     5,064           2,933
Area added by repair        3.3%            1.7%
Worst hold at FF            +5.0 ps         +5.1 ps
==========================  ==============  ==============

The offset is against the mean flop arrival at SS (about 257 ps before, 262 ps after). The
setup figures of the two runs came from different repairs and are not compared here. The
stage ended at +14.7 ps of setup at SS on placement estimates.

Supply mesh widened for the static drop
=======================================

The whole sign-off run at commit 41d3f0a failed the static drop on VDD::

    FAIL  ir           1 of 2 items passed, 1717 s
            fail drop/VDD: 3.0453 % (at most 3), 21.3 mV at clkbuf_leaf_42_clk (75.006, 105.57)

The worst cells sat on the north edge in the channel between two cache
macros. The M8 straps then stood 21.6 um apart, and the last VDD strap ended
at y = 94.2 um, so the top 12 um of the core got its supply only through the
0.544 um M7 straps. The whole middle third read 14 to 17 mV, because the eight
cache macros draw 12 mW there and every ampere crossed 20 um or more of thin
M8 and M9 to reach them.

M8 and M9 carry nothing but supply, so we made their straps as wide as the
rules allow (2 um, rule M8.W.5 and M9.W.5) and put them at the M7 pitch of
10.8 um, 1 um apart. The feed points did not move: they are the same 43.2 um
array, now on every fourth strap. The last M8 VDD strap now ends 1.2 um inside
the north edge.

The layout was rebuilt from the floorplan (commit b40c2e7) and the sign-off
command ran its ``grid`` and ``ir`` groups on it. Worst drop per region, in
mV, for a 5 x 4 split of the core (north row first):

==============  =====  =====  =====  =====  =====
run, band       west                        east
==============  =====  =====  =====  =====  =====
before, north     6.7   15.9   21.3   14.3    5.0
before, second    7.3    8.2   15.2    8.8    5.7
before, third     6.9    9.1   16.9   11.3    9.0
before, south     6.9   14.1   15.7   14.0    9.8
after, north      2.9   10.1   12.6   10.2    5.0
after, second     3.9    4.9    8.1    6.2    6.1
after, third      3.3    5.5   12.1    6.5    7.0
after, south      4.3   10.1   11.0   10.0    7.1
==============  =====  =====  =====  =====  =====

======  ========================  ========================
rail    before (41d3f0a)          after (b40c2e7)
======  ========================  ========================
VDD     3.05%, 21.3 mV            1.80%, 12.6 mV
VSS     under 3%                  1.78%, 12.5 mV
power   57.0 mW                   57.2 mW
======  ========================  ========================

The grid group passed 7 of 7 items. The worst point is still a clock leaf
buffer on the north edge between the macros (``clkbuf_leaf_46_clk`` at
74.95, 105.57), which now keeps 1.2% of the 3% for the SoC grid above the
block.

=============================================================================
r26: delay cells in long pad chains, stopped in the eco stage
=============================================================================

Run r26 is ``make signoff`` on a fresh clone of commit 040e49d with an empty
build folder, at eight threads, started 36 minutes after r25 and run beside
it. Its clock stage is r25's, with every pad chain of 0.6 ns or more built
from sg13g2_dlygate4sd3_1 delay cells behind its first sg13g2_buf_4, to cut
the power of the pads that run through blanking. It was meant to replace
r25 if r25 missed the idle power limit.

1. Result
=========

The clock and route stages finished. The eco stage stopped in its antenna
round after the first routing of its changes::

    [INFO GRT-0012] Found 6 antenna violations.
    [INFO GRT-0015] Inserted 12 diodes.
    [ERROR FLW-0001] trunk net clknet_trunk_clk_mac_2_branch_0 has no wires
    Error: eco.tcl, 319 FLW-0001

The trial of the same clock stage on r23's placement, estimated and not
routed, gave the figures below against r25's stage. The always-on pads are
those ahead of the always-on taps and the regional gates, and below the
gates on the gate taps.

==================================  ==============  ==============
Figure (placement estimate, slow)   r25's stage     r26's stage
==================================  ==============  ==============
clk_mac sinks                       2.268 to 2.706  2.266 to 2.706
clk_csi skew                        0.282 ns        0.283 ns
Pads, all trees                     679             602
Always-on pads at full toggle       0.649 mW        0.436 mW
==================================  ==============  ==============

2. Cause
========

The antenna repair put a diode on a branch net of clk_mac, and the router
took the net's wires off to connect it. The eco stage holds the trunk and
branch nets as special wires while it routes and expects them back
unchanged, so it stopped. Earlier runs had no antenna violation on a held
net. The delay cells changed where the pads stand and so the routes that the
repair saw. The diode's cause was not traced further.

3. Outcome
==========

The run gives no sign-off figure. The eco stage needs to keep the antenna
repair off the held nets, or to route such a net again and report it, before
this stage can be tried. Neither has been done, and commit 040e49d was not
taken into the main line.

=============================================================================
r07: routed clean, eco stage opened a trunk net
=============================================================================

Run r07 took the clock-stage database of r06 (frozen RTL, commit 48cfb6c)
through the routing stage without the repair on global routes (commit
709d8ef), the new eco stage, finish, GDS and views, on 8 threads, and the
whole sign-off run was made on it with ``--record``.

1. What was seen
================

Detailed routing converged as r04 had, and one antenna round cleared the
rest::

    [INFO DRT-0199]   Number of violations = 12735.  1307.  930.  7.  0.
    [INFO ANT-0001] Found 26 pin violations.   (then 0 after one round)

On the routing stage's own extraction the eco stage found little to do in
setup and much in hold, and its changes routed clean::

    eco_before  setup_wns_ns -0.058  setup_tns_ns -0.118  hold_wns_ns -0.340
    [INFO RSZ-0039] Resized 118 instances.
    [INFO RSZ-0032] Inserted 188 hold buffers.
    [INFO FLW-0050] 781 nets to route again
    eco         router_violations 0  antenna_violations 0

Sign-off then met hold in both modes at all three corners for the first
time, and setup missed by 54 ps on two endpoints. It also found the trunk
net from clock_trunk_clk_mac_2 open::

    FAIL  routing  opens: clknet_trunk_clk_mac_2 (clock_trunk_clk_mac_2_branch_1/A on Metal1
                   at 1448.450 980.705 um does not reach clock_trunk_clk_mac_2/X)
                   rules/Min_Width/TopMetal1: 2, both on clknet_trunk_clk_mac_2
    FAIL  parasitics  1 of 47839 loaded nets have no or partial parasitics: clknet_trunk_clk_mac_2
    FAIL  slack    setup/func/slow: -0.054116 ns, u_packetizer/ev_stream[0]_reg/Q to
                   u_packetizer/u_control/state[0]_reg/D; 2 of 18276 endpoints miss
    OPEN  electrical  slew/func/slow: 63 pins over; worst 2.094 ns (at most 1)
    OPEN  clocks   slew/func/typ: 320.22 ps (at most 150); 45 of 8755 pins over

The table compares it with r04.

==============================  =====================  =====================
Figure (sign-off, extracted)    r04                    r07
==============================  =====================  =====================
Setup WNS, func, slow           -0.289 ns, 15 paths    -0.054 ns, 2 paths
Hold WNS, all modes, corners    -0.150 ns              met
Pins over the slew limit, slow  259                    63
Routing opens                   0                      1 (trunk net)
clk_mac sinks (slow)            2.544 to 3.283 ns      2.564 to 3.596 ns
clk_mac skew (slow)             0.738 ns               1.032 ns
PCS port flops (slow)           2.660 to 2.709 ns      2.892 to 2.947 ns
Cell area after routing         950,388 um2            958,747 um2
==============================  =====================  =====================

.. image:: r07_route.png

2. Diagnosis
============

The routing stage's database had the trunk net whole (its extraction
connects clock_trunk_clk_mac_2 to both branch buffers). The eco stage took
the trunk's non-default rule off for its incremental global route and put
it back for detailed routing, and the router then routed part of that
untouched net again and left it open. The late clock figures come partly
from that open and partly from the regional gates: bank 3's drive buffer
still ended 300 um from its gate, so the fix of commit 1443823 did not
take. The buffer is placed beside the gate and legalized there, but it was
left free, and the legalizing around the local trees that the tree builder
adds later moved it into the spine.

3. Fixes that followed
======================

Commit d5757c4 keeps the trunk's rule on through the eco stage. Run r08
repeats the eco stage and finish on the routed database of r07. The clock
stage now holds each drive buffer in place once it is legalized beside its
gate; that change was tried on the clock stage only.

4. Not judged
=============

The idle-power check could not run on this database: the open trunk net
left one driver partly without parasitics, which the check counts as a
SPEF that does not fit, and it stopped.

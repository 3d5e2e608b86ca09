=============================================================================
r08: eco stage with the trunk rule kept on
=============================================================================

Run r08 repeated the eco stage, finish and GDS of r07 on r07's routed
database, in a folder of its own, with commit d5757c4: the trunk's
non-default rule stayed on through the eco stage's incremental routing.

The eco stage gave the same figures as in r07 (958,747 um2, 781 nets routed
again, 0 router and antenna markers). The finish stage's extraction still
had clknet_trunk_clk_mac_2 in two pieces, with clock_trunk_clk_mac_2_branch_1
cut from the driver::

    *RES
    1 *86680:X *39395:7 40
    ...
    12 *39395:64 *86686:A 40
    13 *86683:A *39395:80 40.2992
    14 *39395:80 *39395:84 30.4368
    15 *39395:84 *39395:90 24.2376

The rule's toggling was therefore not the cause. The detailed router
reworks part of that untouched net in its incremental passes and leaves
it open, while the routing stage's full detailed route kept it whole. Run
r09 takes the rule off for the whole eco stage (commit 6b45b53). No
sign-off run was made on r08.

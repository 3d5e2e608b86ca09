=============================================================================
r06: frozen RTL, stopped when detailed routing stalled
=============================================================================

Run r06 (commit 48cfb6c, 8 threads, ``make handoff``) started from
synthesis of the frozen RTL, with the capture registers at the macro pins,
the gates legalized before their drive buffers, repair on global-route
parasitics before detailed routing, and the new eco stage. It was stopped
in the eleventh pass of detailed routing.

1. What was seen
================

Placement and the clock stage were clean, and the clock stage met setup
and hold on its estimate::

    stage                    cts
    cell_area_um2            954262
    setup_wns_ns             0.281
    hold_wns_ns              0.072

The repair on global routes resized 74 cells and added 31 buffers for slew
and 83 hold buffers. Detailed routing then stopped improving::

    pass       0       1      2     3     4     5     6     7     8     9    10
    markers    13,073  1,728  1,336  571   565   564   560   545   532   532   519

    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing        2     54      0     56      0     36
    Short                0    295      0     38     10     31

The same markers came back pass after pass, most of them shorts on
Metal4. Run r05, which also repaired on global routes, had stalled at 114.

2. Diagnosis
============

The clock-stage database of r06 was routed again by the routing script
without the repair step (run r07). It went 12,735, 1,307, 930, 7 and 0
markers, as r04 had, so the repair on global routes is what left the
router with markers it could not clear. The repair's placement changes
reach the global router through its incremental update, and the detailed
router did not recover from the result. The exact mechanism was not
traced further.

3. Fix that followed
====================

Commit 709d8ef removes that step from the routing stage. Slew and hold are
repaired in the eco stage on extracted parasitics, which does its own
incremental routing of the changed nets and routed clean on a trial of the
r04 database (0 markers after one antenna round).

The clock stage put clk_mac at 2.275 to 2.665 ns (placement estimate), later
than r05's 2.240 to 2.536 ns. The load enables of the stream counters added
24 clock gates from synthesis to the always-on region, and the balance
raised every region to the latest, the packetizer, at 2.491 ns before pads.

4. Not run
==========

No extracted timing or sign-off run of r06 exists.

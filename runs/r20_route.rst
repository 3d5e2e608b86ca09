=============================================================================
r20: clock pin slews fixed at routing, eco stage stalled at 12 violations
=============================================================================

Run r20 is ``make signoff`` on a fresh clone of commit ad68bde with an empty
build folder, at eight threads. It adds the clock stage's own leaf buffers
for outlying sinks to r19. The run was stopped in the eco stage, before
sign-off, so that the session could land with no run going.

1. Clock stage and routing
==========================

The clock stage gave 30 outlying sinks a leaf buffer of their own::

    [INFO FLW-0049] 413 outlying sinks moved to a nearer leaf, 30 given a leaf buffer of their own
    [INFO FLW-0061] u_preemption_merge/hold_reg: 0.186 ns ahead of the output port flops

The clock pin slews at the typical corner were read in an OpenSTA session
of the project's own (``set_propagated_clock``, the flow's nominal SPEF of
the routed database), not by sign-off. The table below compares the routed
databases of r19 and r20.

=========================================  ======================  ======================
Figure                                     r19 (route)             r20 (route)
=========================================  ======================  ======================
Worst clock pin slew, typical              246.7 ps, command FIFO  72.1 ps, line buffer 0
                                           flop                    clock pin
Clock pins over 150 ps                     1                       0
=========================================  ======================  ======================

Sign-off read 197.4 ps at r19's pin with its own extraction, so the two
sessions differ, but both put r19's pin over the limit and the own session
finds none on r20.

2. Eco stage
============

The first routing of the eco stage converged, and the routing after the
antenna repair did not::

    eco_before  setup_wns_ns -1.633  setup_tns_ns -16.798  hold_wns_ns -0.319
    [INFO FLW-0052] 68 buffers placed or resized for slew
    [INFO RSZ-0032] Inserted 267 hold buffers.
    [INFO FLW-0050] 1280 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 12 net violations.
    [INFO GRT-0015] Inserted 21 diodes.
    [INFO DRT-0199]   Number of violations = 12.   (from the 7th iteration on)

Each later iteration took 1.5 to 3.5 minutes without change, and the run was
stopped. The router writes its markers only when it ends, so where the 12
violations lay was not seen. r19 converged through the same two routings on
a clock stage that differed only in the new leaf buffers, and the clock
stage does not give the same tree twice from one placed database (r15 to
r17, and 994,523 um2 after the stage in a trial on r19's placed database
against 994,558 um2 in r20, whose placement had the same inputs), so the
cause is not known.

3. Not checked
==============

Sign-off and the project's checks did not run on r20. The next run should
write the eco stage's markers when a routing round stops improving, so that
a stall can be read.

=============================================================================
r18: second idle-power change, 16.8% on the routed database, eco stalled
=============================================================================

Run r18 is the flow on the working tree of commit 864b144 (the second
idle-power change) with the clock stage of commit 1678050, at eight threads,
in the build folder of the working copy. The clock stage was first run at
864b144 itself, which left clk_mac's always-on tap without its pad chain
(1.766 ns at placement against 2.38 to 2.49 ns for the other trees). That tree was
stopped during routing, the review finding R-1 was fixed, and the run went
on from the clock stage. The run was stopped in the eco stage, so sign-off
was not run on it.

1. Idle power
=============

``scripts/idle_power.py`` was run on the routed database and its SPEF,
before the eco stage::

    clk_mac always-on   buffer  281   1.0116   1.0331
    clk_mac always-on   pad      45   0.2500   0.2500
    clk_mac always-on   trunk     5   0.2087   0.2087
    full     108797 to 477917 ns  cells 21.6661 mW  macros 0.6006 mW
    idle     519125 to 539125 ns  cells  3.6351 mW  macros 0.0438 mW
    idle-power: PASS idle standard-cell power is 16.8% of full load, limit 18%

The table below compares the blanking window with r17's finished database.

=============================================  ===========  ===========
Item                                           r17          r18 (route)
=============================================  ===========  ===========
Idle standard-cell power                       5.25 mW      3.64 mW
Full-load standard-cell power                  21.24 mW     21.67 mW
Idle share                                     24.7%        16.8%
Pads on the clk_mac always-on tree (mW)        104, 0.59    45, 0.25
Gap step loads in blanking, credit recovering  14 in 16     1 in 16
clk_csi flip-flops clocked at every edge       56           24
=============================================  ===========  ===========

The 45 pads left on the always-on part of clk_mac are the chains ahead of
the regional gates and the always-on tap (44) and pcs_tx_hold's one. The
chains ahead of the gates could move behind them, where they would stop in
blanking (about 0.2 mW). That was not tried.

2. Eco stage
============

Timing on the routed database was worse than in r17. The worst path ran from
``u_packetizer/ev_stream[0]_reg`` to a queue stream's ``region_full_reg``
through two weak repair buffers on long wires (1.02 and 0.63 ns)::

    eco_before  setup_wns_ns -1.411  setup_tns_ns -12.777  hold_wns_ns -0.348
    [INFO FLW-0052] 83 buffers placed or resized for slew
    repair_timing -setup: WNS -1.088 to 0.120 (13 cells resized)
    [INFO RSZ-0032] Inserted 232 hold buffers.
    [INFO FLW-0050] 1284 nets to route again

The detailed router then stalled. From its eighth iteration it held 15
violations, its 17th ended with 31, and its 18th took 11.5 minutes for 29.
The run was stopped there. A copy of the stage, run from r18's routed
database to six iterations, wrote the markers: all 123 lay over bank 2
(x 1,350 to 1,600 um, y 1,000 to 1,300 um), shorts and spacing on Metal4 and
Metal5 against the macro and the supply straps over it. Their nets run
between the spine and the channel above bank 2. Among them were the tie
nets of bank 3's capture registers. Global placement had put those tie
cells in the spine, and the place stage then moved the registers to bank 3's
pins without them, so each tie net crossed bank 2 (390 um for
``bank_read_data[229]``).

Fix (commit d9924b4): the place stage moves a tie cell that serves only a
capture register together with the register. All 416 such tie cells moved,
and the tie cell of ``bank_read_data[229]`` now sits 10 um from its
register.

3. Not checked
==============

Sign-off, the trunk report and the project's other checks were not run on
r18, and its eco stage did not finish, so no timing figure of r18 is final.
The idle share above was measured before the eco stage's hold buffers.

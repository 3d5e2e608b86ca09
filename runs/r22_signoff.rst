=============================================================================
r22: sign-off passes in both modes (release 1.1)
=============================================================================

Run r22 is ``make signoff`` on a fresh clone of commit af20bd3 with an empty
build folder, at eight threads, in one piece. Against r21 it carries only
the eco stage's fix: setup is repaired with the test pins at their
functional values, and again on the extracted result of the first round.
The whole target took 5,672 s, of which sign-off's DRC took 2,472 s.

1. Flow
=======

The second round's setup repair found 21 endpoints under its margin on the
extracted first round and left one at +0.088 ns against the 0.1 ns margin::

    eco_before  setup_wns_ns -1.384  hold_wns_ns -0.221            (test pins free)
    [INFO RSZ-0094] Found 34 endpoints with setup violations.    (round 1)
    [INFO RSZ-0032] Inserted 295 hold buffers.
    [INFO FLW-0050] 1299 nets to route again
    eco_round1  setup_wns_ns -0.937  hold_wns_ns 0.048           (test pins free)
    [INFO FLW-0054] 4 buffers placed or resized for slew after routing
    [INFO RSZ-0094] Found 21 endpoints with setup violations.    (round 2)
        0* ... -0.704 ... u_packetizer/u_control/state[0]_reg/D
    final ...  0.088 ... u_packetizer/u_control/state[0]_reg/D
    [INFO FLW-0050] 13 nets to route again

The eco stage's own round-1 figures still time the test pins free, so their
-0.937 ns is test_mode's recovery, which neither mode has. Routing ended
with no violation and no antenna.

2. Sign-off
===========

::

    SIGNOFF PASS ctb: 28 passed; not applicable: lock, frozen, rebuilt,
          levels, faults, record

=========================================  ================================
Figure                                     r22
=========================================  ================================
Setup slack (func, slow)                   0.225 ns
Hold slack, worst mode and corner          0.028 ns
Clock pin slew at typical                  56.5 ps
Static IR drop, worst rail                 0.128% (1.54 mV, VDD)
Sign-off power, typical                    22.04 mW
Cell area, utilization                     1,002,108 um2, 54.5%
Wire length                                3.398 m
Coverage, lines and branches               100%, 99.87%
Mutants caught, all and control            28 of 30, 18 of 20
DRC                                        clean, 862 rules, density not
                                           checked
LVS                                        clean
=========================================  ================================

This run wrote ``runs/signoff.csv`` in its clone, and that file is the
release's. The run also regenerated ``signoff/ctb.sources.toml`` from the
power grid with 248 feed points on VDD, where the committed file had 240
since the outline was fixed. IR drop was computed with the regenerated
file, and it is committed with this record.

3. Project checks
=================

::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    func slow: clk_mac insertion 3.273 ns, limit 2.7
    func slow: clk_mac skew 0.880 ns, limit 0.6
    func slow: clk_csi skew 0.648 ns, limit 0.6
    func slow: clk_rx skew 0.675 ns, limit 0.6
    func slow: pcs_txd[2] flop ... at 2.604 ns, window 2.2 to 2.6
    func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.709 ns, window 2.2 to 2.6
    trunk-report: FAIL 12 limits missed
    idle-power: PASS idle standard-cell power is 16.9% of full load, limit 18%

Gate enable slack is at least 4.491 ns for setup and 0.501 ns for hold at
every gate in both modes and corners. The trunk report counts 604 pads, 63
ahead of trees and 541 inside them. The clock stage of this run is the one
of r19 to r21, so the trunk report's misses are those of W-9 (signoff
pending).

The table below compares r22 with r21.

=========================================  ===============  ===============
Figure                                     r21              r22
=========================================  ===============  ===============
Sign-off                                   FAIL slack       PASS
Setup, hold slack                          -0.123, 0.018    0.225, 0.028 ns
clk_mac insertion, skew                    3.278, 0.862 ns  3.273, 0.880 ns
clk_csi, clk_rx skew                       0.574, 0.593 ns  0.648, 0.675 ns
Idle share                                 16.9%            16.9%
=========================================  ===============  ===============

The clock stage is not deterministic at a fixed thread count, so the trunk
figures move by a few tens of ps between runs of the same stage.

4. Not checked
==============

DRC did not check density. The trunk report fails, so the block is not
signed off by the project's definition, although the sign-off command
passes.

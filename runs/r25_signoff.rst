=============================================================================
r25: sixth clock attempt, trunk nearly closed, idle power 0.3% over
=============================================================================

Run r25 is ``make signoff`` on a fresh clone of commit 8e2b3ad (RTL 864b144)
with an empty build folder, at eight threads, in one piece. Run r26 ran
beside it for part of the time (runs/r26_eco.rst). The whole target took 12,158 s, of which the sign-off command's DRC took
4,431 s, slowed by r26 beside it.

.. image:: r25_signoff.png

1. Change
=========

The stage is r23's (commit 16be9d5), with the changes below. Each was judged
on a trial of the stage on r23's placement, with the clock nets estimated
by extraction's wire figures.

- The sinks on a clock port go on separate taps for registers (about 32 to
  a tap) and for clock gates from synthesis (about 6 to a tap), each split
  by location. On r23's single tap the gated registers ended 0.3 ns after
  the ungated ones and the ungated ones spread over 0.32 ns, which set
  clk_mac's skew.
- The leaves of those always-on trees take sg13g2_buf_4 for power, and the
  gates on a gate tap are brought to the latest of them by pads below each
  gate, which stop with the gate in blanking.
- The balancing goal below each net is its latest branch in the first
  round. Measured again each round, it crept up with every legalizing, and
  the trial's clk_mac target went from 2.716 to 2.520 ns.
- clk_csi and clk_rx lose their single branch buffers, and the port nets
  keep the default rule, so the eco stage no longer routes clk_rx again.
- pcs_tx_hold's pads are rounded up, as in r24.

2. Results
==========

The sign-off command passed every check in both modes::

    PASS  slack        39 of 39 items passed, 1726 s
    PASS  clocks       22 of 22 items passed, 1911 s
    PASS  drc          3 of 3 items passed, 4431 s
    SIGNOFF PASS ctb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack was 0.243 ns (func, slow) and hold slack 0.021 ns at worst
(func, fast). The cell area after the eco stage was 1,014,241 um2.

The trunk report missed 12 limits, all of them small, against 12 in r22
(release 1.1) and 8 in r23. Its own lines::

    func slow: clk_rx skew 0.628 ns, limit 0.6
    shift slow: clk_rx skew 0.628 ns, limit 0.6
    func slow: pcs_txd[0] flop u_preemption_merge/pcs_txd[0]_reg/CLK at 2.170 ns, window 2.2 to 2.6
    ...
    func slow: pcs_tx_en flop u_preemption_merge/pcs_tx_en_reg/CLK at 2.161 ns, window 2.2 to 2.6
    trunk-report: FAIL 12 limits missed, table in build/checks/trunk_report.rst

The idle power check failed::

    full     108797 to    477917 ns  cells   20.8834 mW  macros    0.6006 mW
    idle     519125 to    539125 ns  cells    3.8198 mW  macros    0.0438 mW
    idle-power: FAIL idle standard-cell power is 18.3% of full load, limit 18%

Scan shift (8 chains, 8,929 flops) and the four-state check passed. The
table below compares the trunk at the slow corner in func mode.

=========================================  ===============  ===============  ===============
Figure (func, slow)                        r22 (release)    r23              r25
=========================================  ===============  ===============  ===============
clk_mac insertion, skew                    3.273, 0.880 ns  2.689, 0.690 ns  2.665, 0.583 ns
clk_mac sinks                              2.394 to 3.273   2.000 to 2.689   2.082 to 2.665
clk_csi insertion, skew                    2.388, 0.648 ns  2.473, 0.691 ns  2.100, 0.565 ns
clk_rx insertion, skew                     2.392, 0.675 ns  2.809, 0.447 ns  2.483, 0.628 ns
PCS output flip-flops                      2.585 to 2.604   2.224 to 2.232   2.161 to 2.170
pcs_tx_hold register                       2.709 ns         2.179 ns         2.374 ns
Gate enable slack, setup and hold          4.491, 0.501 ns  4.347, 0.261 ns  4.404, 0.396 ns
Pads ahead of and inside trees             63, 541          62, 833          108, 571
Limits missed                              12               8                12
Idle share                                 16.9%            18.8%            18.3%
=========================================  ===============  ===============  ===============

clk_mac and clk_csi meet their insertion and skew limits for the first
time. Every trunk and branch net came out of the eco stage as routed, where
r23's eco stage had routed clk_rx again without its rule.

3. Causes of the misses
=======================

The extracted latencies came out about 0.13 ns under the stage's estimate
(clk_mac's mean 2.388 ns against a target of 2.520 ns). The PCS output
flip-flops sit in the egress region, the earliest of clk_mac (mean 2.224
ns), and ended 0.03 to 0.04 ns under the window. pcs_tx_hold's register,
padded alone, is at 2.374 ns. clk_rx's receiver region spreads over 0.628
ns (0.479 ns in the estimate), from its command FIFO entries, whose gates
from synthesis sit at different depths of the region's tree.

Idle power is set by the trees that run through blanking. The check's clock
table, against r23::

    clk_mac always-on  buffer  319 cells 1.381 mW  ->  317 cells 1.018 mW
    clk_mac always-on  pad      35 cells         ->   97 cells 0.415 mW
    clk_csi always-on  buffer   57 cells 0.221 mW  ->   48 cells 0.104 mW
    all clock trees             2.543 mW          ->  2.272 mW

The sg13g2_buf_4 leaves took 0.36 mW off the always-on buffers, but the pads
ahead of the always-on taps and the regional gates, which bring every tree
to one target, draw 0.58 mW in blanking, and full load fell with the gated
trees' pads (20.88 against 21.75 mW), so the share stayed over 18%.

4. Outcome
==========

The attempt is not kept, since idle power is a met target of release 1.1.
The head carries release 1.1's clock stage again. Run r26 tried delay cells
in the long pad chains, which on the trial cut the always-on pads from
0.65 to 0.44 mW at full toggle, but stopped in the eco stage. The next
attempt would take r26's stage with the eco stage's antenna repair kept off
the held trunk nets, pad the PCS output flip-flops alone to the middle of
their window as pcs_tx_hold's register is, and bring the receiver's gates
to one depth. DRC did not check density.

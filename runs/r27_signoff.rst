=============================================================================
r27: seventh clock attempt, one fanout pin and 0.1 ps of skew short
=============================================================================

Run r27 is ``make signoff`` on a fresh clone of commit aac8723 (RTL 864b144)
with an empty build folder, at eight threads, in one piece. A trial of the
eco stage on r26's routed database ran beside it for the first 50 minutes.
The whole target took 10,201 s, of which the sign-off command's DRC took
4,150 s.

.. image:: r27_signoff.png

1. Change
=========

The clock stage is r26's (r25's with delay cells in pad chains of 0.6 ns or
more), with the changes below. Each was judged on a trial of the stage on
r25's placement.

- On clk_csi and clk_rx every net with two branches or more is balanced,
  and a branch counts at the latency that its own pads will give it. The
  trial took the receiver from 1.914 to 2.323 ns to 2.122 to 2.371 ns on
  the estimate. The same rule on clk_mac raised its target from 2.52 to
  2.63 ns, so clk_mac keeps the first rule.
- The ten PCS output flip-flops are padded to clk_mac's target (2.39 to
  2.54 ns on the estimate), and pcs_tx_hold's register to their mean,
  rounded to the nearest pad.
- The eco stage holds the trunk and branch nets while it places antenna
  diodes. Run again on r26's routed database, the eco stage finished with
  12 diodes, no router marker and no antenna violation.

2. Results
==========

The sign-off command failed on fanout alone::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_pad_632/X 9 (at most 8)
    PASS  slack        39 of 39 items passed, 864 s
    PASS  drc          3 of 3 items passed, 4150 s
    SIGNOFF FAIL ctb (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The same pin failed in both modes at all three corners. Setup slack was
0.320 ns (func, slow) and hold slack 0.046 ns at worst (func, fast). The
cell area after the eco stage was 1,009,775 um2.

The trunk report missed one limit, in both modes::

    func slow: clk_mac skew 0.600 ns, limit 0.6
    shift slow: clk_mac skew 0.600 ns, limit 0.6
    trunk-report: FAIL 2 limits missed, table in build/checks/trunk_report.rst

The report's table gives the skew as 0.6001 ns (2.0982 to 2.6983 ns). The
idle power check passed::

    full     108797 to    477917 ns  cells   20.6394 mW  macros    0.6006 mW
    idle     519125 to    539125 ns  cells    3.5946 mW  macros    0.0438 mW
    idle-power: PASS idle standard-cell power is 17.4% of full load, limit 18%

Scan shift (8 chains, 8,929 flops) and the four-state check passed. The
table below compares the trunk at the slow corner in func mode.

=========================================  ===============  ===============  ===============
Figure (func, slow)                        r22 (release)    r25              r27
=========================================  ===============  ===============  ===============
clk_mac insertion, skew                    3.273, 0.880 ns  2.665, 0.583 ns  2.698, 0.600 ns
clk_mac sinks                              2.394 to 3.273   2.082 to 2.665   2.098 to 2.698
clk_csi insertion, skew                    2.388, 0.648 ns  2.100, 0.565 ns  2.027, 0.464 ns
clk_rx insertion, skew                     2.392, 0.675 ns  2.483, 0.628 ns  2.580, 0.423 ns
PCS output flip-flops                      2.585 to 2.604   2.161 to 2.170   2.298 to 2.337
pcs_tx_hold register                       2.709 ns         2.374 ns         2.483 ns
Gate enable slack, setup and hold          4.491, 0.501 ns  4.404, 0.396 ns  4.463, 0.461 ns
Pads ahead of and inside trees             63, 541          108, 571         69, 564
Limits missed                              12               12               2
Idle share                                 16.9%            18.3%            17.4%
=========================================  ===============  ===============  ===============

The always-on pads of clk_mac drew 0.295 mW in blanking (75 cells, with
the delay cells), against 0.415 mW in r25 (97 cells). The receiver's skew fell from 0.628 to 0.423 ns and
the PCS flip-flops are inside their window. Every trunk and branch net came
out of the eco stage as routed.

3. Causes of the misses
=======================

The fanout pin is the pad of the PCS output flip-flops. The stage grouped
the ten flip-flops by k-means into two groups, which came out as 9 and 1,
and the pad of nine broke the library's fanout limit of 8.

clk_mac's earliest sinks are five egress registers (the prefetch indexes
and the sequencer count, 2.098 to 2.101 ns) on leaves of their own, 0.04 ns
ahead of the next. The latest are three queue registers (free_words[10],
free_words[19], region_full of stream 1, 2.692 to 2.698 ns) behind three
pads ahead of their synthesis gate. After the route stage the latest was
2.709 ns.

4. Fix
======

Commit f403979 cuts the output flip-flops in halves of at most seven. The
eco stage now balances the clock leaves on the extracted database before
its first repair: a leaf past 2.67 ns loses the last balancing pad above
it, if every sink below that pad stays after the domain's earliest, and a
leaf more than 0.55 ns ahead of its domain's latest gets sg13g2_buf_4 pads
ahead of its driver, one for each 0.08 ns that it is short. On r27's routed
database, before the changes were routed, this removed two pads above the
queue's late leaves and added two ahead of the early egress leaves, and
clk_mac read 2.149 to 2.669 ns. A larger driver on the late leaves, tried
first, loaded the net above them and took the latest sink to 2.724 ns.
DRC did not check density.

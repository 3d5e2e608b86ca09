=============================================================================
r14: sign-off clear but for DRC, which did not finish
=============================================================================

Run r14 is ``make signoff`` on a fresh clone with an empty build folder, at
eight threads. It started at commit 8a00fa8 and ran synthesis, floorplan,
power grid, placement, the clock tree and routing (55 minutes). While it
routed, the clone was brought to commit 3d74be4 and then e4f59fc, which
change only the eco stage, the bench, the pending list and documents. Once
the routed database showed the clk_rx overhang that had stopped r13, make
was stopped at the start of the eco stage, the clone was brought to 903f462
and ``make signoff`` was started again in the same folder. Make reran the
eco stage and everything after it; the earlier stages' inputs are the same
in content at 903f462, so their results stand as a clean run of that commit
would give them. The eco stage to the views took 38 minutes, and sign-off
without DRC 33 minutes. The project's checks ran beside sign-off with
``make -k checks``, and the trunk report was run again from commit d9b1518,
whose report knows the six regions of the idle-power change.

Sign-off's DRC was still running when the machine that held the run was
replaced, and the run's folder went with it. Its DRC result and verdict are
therefore unknown. The run is kept as the record of what the eco stage at
903f462 gives, and run r15 repeats it in one piece.

1. What was seen
================

The clock stage moved 518 outlying sinks, and the pads ahead of each macro
now sit at its clock pin. The eco stage held 11 trunk and branch nets with
their 90 patches, routed clk_rx again at the default width, and repaired
setup to 0.044 ns and hold to 0.030 ns on its extraction::

    [INFO FLW-0055] 90 patches on trunk nets
    [INFO FLW-0056] 1 trunk port nets beyond the die to route again: clk_rx
    eco_before  setup_wns_ns -0.482  setup_tns_ns -5.329  hold_wns_ns -0.328
    [INFO FLW-0052] 59 buffers placed or resized for slew
    [INFO FLW-0050] 931 nets to route again
    [INFO FLW-0051] 11 trunk and branch nets held as routed
    [INFO FLW-0054] 1 buffers placed or resized for slew after routing
    eco         changed_nets 933  router_violations 0  antenna_violations 0
    ctb: 2375.52 x 1583.82 um, 208 signal pins

Sign-off in both modes::

    PASS  design, size, structure, equiv, bench (17 of 17), placement,
          crossings, coverage, antenna, grid, routing, parasitics,
          electrical, slack, corners, lvs, power, gatesim (24 of 24), macros,
          exceptions, constrained, clocks, sdc, ir, rtl, mutants
    DRC   not finished (the run's folder was lost)

The worst slacks are 0.107 ns of setup (func, slow) and 0.035 ns of hold
(func, fast); the worst clock pin slew at typical is 71 ps and the worst
data slew at slow 0.990 ns against 1.0.

The project's checks::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    full     108797 to 477917 ns  cells 21.2584 mW  macros 0.6006 mW
    idle     519125 to 539125 ns  cells  5.2509 mW  macros 0.0438 mW
    idle-power: FAIL idle standard-cell power is 24.7% of full load, limit 18%
    trunk-report: FAIL 8 limits missed (report at d9b1518)
      func slow: clk_mac insertion 3.611 ns, limit 2.7
      func slow: clk_mac skew 1.211 ns, limit 0.6
      func slow: clk_rx skew 0.763 ns, limit 0.6
      func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.698 ns
      routing: clk_rx differs from the routed database: rule clock_trunk to none
      (and the same three tree limits in shift mode)

2. Trunk report excerpt
=======================

The excerpt below is taken from the trunk report at d9b1518 on r14's finished
database with its hand-off SPEF, in func mode at the slow corner.

=================  =======  =====  =====  =====  =====  =====
Region             Clock    Sinks  Min    Max    Mean   Skew
=================  =======  =====  =====  =====  =====  =====
packetizer         clk_mac  1004   2.637  2.952  2.770  0.315
bank_0             clk_mac  141    2.631  2.802  2.748  0.171
bank_1             clk_mac  141    2.566  2.668  2.642  0.103
bank_2             clk_mac  141    2.558  2.748  2.692  0.189
bank_3             clk_mac  141    2.719  3.018  2.888  0.299
egress             clk_mac  669    2.401  2.587  2.505  0.186
credit             clk_mac  193    2.561  2.591  2.576  0.030
queue              clk_mac  1082   2.480  2.928  2.668  0.448
control            clk_mac  1164   2.608  3.611  2.975  1.003
status             clk_mac  481    2.475  2.908  2.593  0.434
clk_mac always-on  clk_mac  967    2.581  3.168  2.900  0.587
unpacker           clk_csi  807    2.087  2.415  2.223  0.328
line_write         clk_csi  421    2.012  2.101  2.064  0.090
clk_csi always-on  clk_csi  194    2.132  2.320  2.185  0.188
receiver           clk_rx   1391   1.910  2.673  2.294  0.763
clk_rx always-on   clk_rx   15     2.042  2.094  2.072  0.053
all of clk_mac     clk_mac  6124   2.401  3.611  2.760  1.211
all of clk_csi     clk_csi  1422   2.012  2.415  2.171  0.404
all of clk_rx      clk_rx   1406   1.910  2.673  2.291  0.763
=================  =======  =====  =====  =====  =====  =====

The PCS output flip-flops see clk_mac 2.533 to 2.545 ns after the pin and
the pcs_tx_hold register 2.698 ns. Enable slack at the 13 regional gates is
at least 4.003 ns of setup and 0.496 ns of hold in both modes at both
corners. The trees hold 600 balancing pads, 61 of them ahead of a tree's
input. The local trees below the drive buffers take 1.24 ns (control),
1.16 ns (packetizer), 1.18 ns (status) and 1.09 ns (the first clk_mac tap)
against the budget's 0.58 ns. Of the trunk and branch nets only clk_rx
differs from the routed database, by its rule.

3. Causes
=========

The sign-off faults of r11 and r13 are gone: the trunk stays as routed
through the eco stage with its patches, slew is buffered again after the
eco stage's own routing, the outlying clock sinks sit on nearer leaves, and
the pads ahead of the line buffer's read clock no longer cross the macro.

The clock tree misses its latency targets in the large local trees. The
control region's 1,164 sinks (46 clock gates from synthesis over the whole
block) take 1.24 ns below their drive buffer. The extracted latency of the
large regions runs 0.40 to 0.60 ns over the clock stage's estimate in the
mean (control 2.975 against 2.374 ns) and up to 1.15 ns at the latest sink,
since the estimate uses Metal5's resistance and capacitance for every clock
net while the leaves route on Metal2 and Metal3. The stage therefore
balances against latencies that the routed tree does not have. Every other region is
padded up to the latest one. pcs_tx_hold's register hangs on a leaf of the
always-on tap and comes 0.15 ns after the output flip-flops.

In blanking the clock network draws 2.93 of the 5.29 mW that OpenSTA
reports, and the ungated trunks and trees take nearly all of it: clk_mac's
2.32 mW (1.42 mW in 311 buffers, 0.59 mW in 104 pads, 0.24 mW in the trunk),
clk_csi's 0.33 mW and clk_rx's 0.24 mW. Sequential cells draw 1.82 mW.

4. Figures
==========

The table compares r14 with r11, the last run that reached sign-off in one
piece.

=================================  ====================  ====================
Figure                             r11                   r14
=================================  ====================  ====================
Setup WNS, func, slow              0.029 ns              0.107 ns
Hold WNS, all corners              0.042 ns (fast)       0.035 ns (fast)
Slew misses at slow                10 pins               0
Clock slew at typical              287 ps, 23 pins       71 ps at worst
Antenna, routing faults            1 net, 29 breaks      0, 0
Trunk nets as routed               2 of 12               11 of 12 (clk_rx
                                                         without its rule)
DRC                                not finished          not finished
clk_mac insertion, skew (slow)     3.704, 1.212 ns       3.611, 1.211 ns
PCS port flip-flops (slow)         2.654 to 2.710 ns     2.533 to 2.698 ns
Idle power, share of full load     24.5%                 24.7%
Cell area after eco                987,739 um2           988,325 um2
=================================  ====================  ====================

The layout picture is ``r14_route.png``. The trunk report inside r14's own
make run is the version before d9b1518, which failed the six new regions as
unknown; the excerpt above is the one to read.

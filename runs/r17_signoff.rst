=============================================================================
r17: release 1.0, SIGNOFF PASS with the project's own checks open
=============================================================================

Run r17 is ``make signoff`` on a fresh clone of commit bf9e866 with an
empty build folder, at eight threads, in one piece. It is the run of
release 1.0. The flow reached the views in 58 minutes (route 24 and eco
19 of them), and the whole target took 5,923 s. The project's checks ran
beside sign-off, each with ``make -k``.

1. Sign-off
===========

The eco stage read the SDC again after the routed SPEF (r15's fault) and
repaired hold to 0.05 ns::

    eco_before  setup_wns_ns -0.482  setup_tns_ns -5.604  hold_wns_ns -0.130
    [INFO FLW-0055] 90 patches on trunk nets
    [INFO FLW-0056] 1 trunk port nets beyond the die to route again: clk_rx
    [INFO RSZ-0032] Inserted 294 hold buffers.
    [INFO FLW-0050] 1157 nets to route again
    [INFO FLW-0051] 11 trunk and branch nets held as routed
    eco_round1  setup_wns_ns -0.091  setup_tns_ns -0.325  hold_wns_ns 0.039
    [INFO FLW-0054] 1 buffers placed or resized for slew after routing

Sign-off in both modes::

    PASS  design, size, structure, equiv, grid, antenna, placement,
          parasitics, electrical, slack (39 of 39), corners, crossings,
          bench (17 of 17), routing, coverage, clocks, constrained,
          exceptions, sdc, lvs, power, macros, gatesim (24 of 24), ir, rtl,
          mutants, drc (3 of 3), goals
    SIGNOFF PASS ctb: 28 passed; not applicable: lock, frozen, rebuilt,
          levels, faults, record

The worst setup slack is 0.061 ns (func, slow) and the worst hold slack
0.023 ns (func, fast). At the typical corner hold has 0.045 ns, where r16
missed by 0.536 ns. The worst clock pin slew at typical is 62 ps and the
worst data slew at slow 0.989 ns against 1.0. Coverage was 100% of lines
and 99.87% of branches, 27 of 30 mutants were caught (18 of 20 in the
control logic), the worst static drop was 0.23% on VSS, and sign-off's
power was 21.67 mW at the typical corner. DRC ran 862 rules with no marker,
and its note says that density was not checked.

2. Project checks
=================

The project's checks gave the lines below. Each check also rejected its bad
input::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    trunk-report: FAIL 8 limits missed
      func slow: clk_mac insertion 3.609 ns, limit 2.7
      func slow: clk_mac skew 1.209 ns, limit 0.6
      func slow: clk_rx skew 0.763 ns, limit 0.6
      func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.696 ns, window 2.2 to 2.6
      routing: clk_rx differs from the routed database: rule clock_trunk to none
      (and the same three tree limits in shift mode)
    full     108797 to 477917 ns  cells 21.2375 mW  macros 0.6006 mW
    idle     519125 to 539125 ns  cells  5.2516 mW  macros 0.0438 mW
    idle-power: FAIL idle standard-cell power is 24.7% of full load, limit 18%

3. Trunk report excerpt
=======================

The excerpt below is taken from the trunk report of r17, in func mode at
the slow corner.

=================  =======  =====  =====  =====  =====  =====
Region             Clock    Sinks  Min    Max    Mean   Skew
=================  =======  =====  =====  =====  =====  =====
packetizer         clk_mac  1004   2.635  2.950  2.768  0.315
bank_0             clk_mac  141    2.629  2.800  2.747  0.171
bank_1             clk_mac  141    2.564  2.664  2.640  0.101
bank_2             clk_mac  141    2.555  2.745  2.690  0.190
bank_3             clk_mac  141    2.719  3.015  2.885  0.296
egress             clk_mac  669    2.400  2.586  2.505  0.186
credit             clk_mac  193    2.559  2.589  2.574  0.030
queue              clk_mac  1082   2.480  2.927  2.668  0.448
control            clk_mac  1164   2.608  3.609  2.974  1.001
status             clk_mac  481    2.473  2.907  2.592  0.434
clk_mac always-on  clk_mac  967    2.581  3.169  2.898  0.588
unpacker           clk_csi  807    2.087  2.415  2.223  0.328
line_write         clk_csi  421    2.012  2.101  2.064  0.090
clk_csi always-on  clk_csi  194    2.133  2.321  2.186  0.188
receiver           clk_rx   1391   1.909  2.672  2.288  0.763
clk_rx always-on   clk_rx   15     2.040  2.093  2.071  0.053
all of clk_mac     clk_mac  6124   2.400  3.609  2.759  1.209
all of clk_csi     clk_csi  1422   2.012  2.415  2.171  0.404
all of clk_rx      clk_rx   1406   1.909  2.672  2.286  0.763
=================  =======  =====  =====  =====  =====  =====

The PCS output flip-flops see clk_mac 2.532 to 2.545 ns after the pin and
the pcs_tx_hold register 2.696 ns. Enable slack at the 13 regional gates is
at least 4.001 ns of setup and 0.497 ns of hold in both modes at both
corners. The trees hold 600 balancing pads, 61 of them ahead of a tree's
input. Of the trunk and branch nets only clk_rx differs from the routed
database, by its rule.

4. Causes of what is open
=========================

The clock tree misses its targets because the clock stage balances on a
placement estimate in which every level of a local tree is 50 to 100%
faster than extracted (run r15's comparison). The deep trees of the control,
queue and packetizer regions therefore end up to 1.1 ns later than the
stage balanced them, and the shallow regions are padded to a target that
the deep ones overshoot. In blanking the clock network draws 2.93 of the
5.25 mW, 2.89 mW of it in the ungated trunks and trees (clk_mac 2.32 mW,
of which 0.59 mW in 104 pads), so idle power stays at 24.7%.

5. Figures
==========

The table compares r17 with r14, the last run with the same flow before
the two constraint faults were found.

=================================  ====================  ====================
Figure                             r14                   r17
=================================  ====================  ====================
Setup WNS, func, slow              0.107 ns              0.061 ns
Hold WNS, all corners              0.035 ns (fast)       0.023 ns (fast)
DRC                                not finished          clean
Sign-off verdict                   not finished          SIGNOFF PASS
clk_mac insertion, skew (slow)     3.611, 1.211 ns       3.609, 1.209 ns
PCS port flip-flops (slow)         2.533 to 2.698 ns     2.532 to 2.696 ns
Idle power, share of full load     24.7%                 24.7%
Cell area after eco                988,325 um2           990,118 um2
=================================  ====================  ====================

The layout picture is ``r17_route.png``.

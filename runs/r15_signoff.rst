=============================================================================
r15: the PCS outputs over-repaired for hold in the eco stage
=============================================================================

Run r15 is ``make signoff`` on a fresh clone of commit 88c9ae4 with an empty
build folder, at eight threads, on a replacement machine. The flow took 57
minutes to the views (route 19 of them). Sign-off failed on slack, and the
rest of its checks are given below.

1. What was seen
================

The eco stage started from a worse routed database than r14's and found
its largest hold miss on the PCS outputs::

    eco_before  setup_wns_ns -0.899  setup_tns_ns -11.094  hold_wns_ns -0.624
    [INFO RSZ-0046] Found 199 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.624 |  -7.199 | pcs_txd[1]
    [INFO RSZ-0032] Inserted 183 hold buffers.

Sign-off::

    FAIL  slack   output_setup/func/slow_1p08V_125C: -0.49784 ns (at least 0),
                  u_preemption_merge/pcs_tx_en_reg/Q to pcs_tx_en; 10 of 51
                  endpoints miss, by 2.659 ns in all
                  hold/func/fast_1p32V_m40C: -0.040187 ns (at least 0),
                  ptp_time[63] to u_line_buffer/last_start_time[63]_reg/D
                  (and the same hold miss in shift)
    PASS  design, size, structure, placement, grid, equiv, parasitics,
          antenna, electrical, corners, crossings, routing, bench (17 of
          17), coverage, sdc, lvs, gatesim (24 of 24), macros, power, ir,
          rtl, mutants, drc (3 of 3), goals
    SIGNOFF FAIL ctb (not signed off): 27 passed; failed: slack

DRC passed for the first time in the project, on the trunk patches that the
eco stage has held since commit 3d74be4 (r13's only break). Its note says
that density was not checked. Coverage was 100% of lines and 99.87% of
branches, 27 of 30 mutants were caught (18 of 20 in the control logic), and
the worst static drop was 0.22% on VSS. ``make signoff`` took 7,178 s.

The path to pcs_tx_en at the slow corner carries three delay cells that the
eco stage added::

    2.6738 ^ u_preemption_merge/pcs_tx_en_reg/CLK (sg13g2_sdfrbpq_1)
    3.1409 v u_preemption_merge/pcs_tx_en_reg/Q (sg13g2_sdfrbpq_1)
    3.8854 v hold27035/X (sg13g2_dlygate4sd3_1)
    4.5734 v hold26874/X (sg13g2_dlygate4sd3_1)
    4.7046 v output6632/X (sg13g2_buf_1)
    5.4552 v hold26875/X (sg13g2_dlygate4sd3_1)
    4.9600   data required time

2. Cause
========

The functional SDC gives the PCS budgets against the register at the
clk_mac tree's mean, and takes that register's mean slow latency as a
number, so that one set of delays serves both corners in a flow session.
The number is fixed when the SDC is read. The eco stage read the SDC before
the routed SPEF, so the number came from the timer without parasitics. A
session on r15's routed database gave these figures::

    before SPEF: slow 1.9205706211447875 fast 0.8270633747447503
    after SPEF, same SDC: slow 2.7386047776905795 fast 1.1517540583681558

The output hold requirement was therefore 0.82 ns too strict, and hold
repair delayed every PCS output by about 2.2 ns, which then missed the
output's setup budget. The reference register was chosen from the same
unannotated timing, so it was another register than sign-off's. That is the
likely reason why sign-off finds the input hold on ptp_time[63] at -0.040
ns, while the stage had repaired hold to at least 0.030 ns. The same stage
code passed in r14, whose routed database came from another machine and
whose hold miss before repair was smaller (-0.328 ns).

Commit 15f2c34 reads the SDC again once the SPEF is in, and the SPEF after
it, in both of the eco stage's rounds. With the SDC read again on r15's
routed database, pcs_txd[1] has 0.43 ns of hold slack before any repair.
The stage's hold margin was raised from 0.03 to 0.05 ns in the same commit,
because the routing of the changes is not timed again for hold. Run r16
repeats the run on that commit.

3. Clock tree estimate against extraction
=========================================

The clock stage's balancing was compared with extraction on r15's
databases, at the slow corner, sink by sink. The table below gives the mean
and latest sink of some regions in the clock stage's own placement estimate
(Metal5's wire figures on every clock net), after a global route of the
clock stage's database, and on the finished database with its hand-off
SPEF.

=================  =====  =====================  =====================  =====================
Region             Sinks  Clock stage estimate   Global route estimate  Extracted
=================  =====  =====================  =====================  =====================
egress             669    2.342, 2.434           2.442, 2.528           2.509, 2.584
credit             193    2.374, 2.388           2.493, 2.507           2.552, 2.568
queue              1082   2.327, 2.424           2.447, 2.646           2.609, 2.978
packetizer         1004   2.370, 2.458           2.526, 2.693           2.755, 2.948
control            1164   2.374, 2.463           2.598, 2.977           2.960, 3.530
clk_mac always-on  967    2.425, 2.530           2.609, 2.761           2.908, 3.186
receiver (clk_rx)  1391   1.885, 1.957           2.018, 2.211           2.241, 2.686
=================  =====  =====================  =====================  =====================

The gap grows with the depth of the local tree. A sink of the status
counters below the control gate passes seven buffer levels and a synthesis
clock gate below its drive buffer, and each level is 50 to 100% slower
extracted than estimated. The tree builder's levels also run back and forth
(from x = 1,289 to 1,478 and 1,652 um and back to 1,528 um), and the
synthesis gate hangs on a leaf 370 um from it::

    level                                    x, y (um)     estimate  extracted
    clock_drive_u_gate_control/X             1215,  930    0.966     1.094
    clkbuf_0_clknet_drive_u_gate_control/X   1289, 1032    1.165     1.388
    clkbuf_1_1_0_clknet_drive_..._control/X  1478, 1032    1.408     1.759
    clkbuf_1_1_1_clknet_drive_..._control/X  1652, 1036    1.677     2.156
    clkbuf_leaf_4_clknet_drive_..._control/X 1528, 1281    1.875     2.500
    _44880_/GCLK (synthesis clock gate)      1394, 1043    2.057     2.844
    clkbuf_0__20806_/X                       1392, 1036    2.236     3.108
    clkbuf_3_4__f__20806_/X                  1390, 1300    2.387     3.491

The stage thus balances regions whose latencies it cannot see, and pads
the shallow ones up to an estimate that the deep ones exceed by up to
1.1 ns. A fix needs the clock stage to time its trees with wire figures
close to extraction, and local trees whose synthesis gates hang near the
top of their region's tree. Neither was tried in this session. The
comparison was made with a short OpenROAD session that dumps the arrival
at every clock pin and is not part of the repository.

4. Project checks
=================

The project's checks ran beside sign-off with ``make -k``, so each ran
although another failed::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    trunk-report: FAIL 8 limits missed
      func slow: clk_mac insertion 3.530 ns, limit 2.7
      func slow: clk_mac skew 1.125 ns, limit 0.6
      func slow: clk_rx skew 0.791 ns, limit 0.6
      func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.688 ns, window 2.2 to 2.6
      routing: clk_rx differs from the routed database: rule clock_trunk to none
    full     108797 to 477917 ns  cells 21.2957 mW  macros 0.6006 mW
    idle     519125 to 539125 ns  cells  5.2516 mW  macros 0.0438 mW
    idle-power: FAIL idle standard-cell power is 24.7% of full load, limit 18%

Each check also rejected its bad input.

5. Figures
==========

The table compares r15 with r14.

=================================  ====================  ======================
Figure                             r14                   r15
=================================  ====================  ======================
Setup WNS, func, slow              0.107 ns              -0.498 ns (PCS output)
Hold WNS, all corners              0.035 ns (fast)       -0.040 ns (fast)
Hold miss before the eco stage     -0.328 ns             -0.624 ns
DRC                                not finished          pass
clk_mac insertion, skew (slow)     3.611, 1.211 ns       3.530, 1.125 ns
PCS port flip-flops (slow)         2.533 to 2.698 ns     2.533 to 2.688 ns
Idle power, share of full load     24.7%                 24.7%
Cell area after eco                988,325 um2           988,384 um2
=================================  ====================  ======================

The layout picture is ``r15_route.png``.

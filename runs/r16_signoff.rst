=============================================================================
r16: the eco stage fixed, output hold at the typical corner left
=============================================================================

Run r16 is ``make signoff`` on a fresh clone of commit 15f2c34, which reads
the SDC again in the eco stage once the routed SPEF is in (run r15). The
flow reached the views in 67 minutes, sharing the machine with r15's
sign-off for the first 45 of them.

1. What was seen
================

With the SDC read again, the eco stage started from a smaller miss and
repaired hold to its new margin of 0.05 ns::

    eco_before  setup_wns_ns -0.257  setup_tns_ns -4.130  hold_wns_ns -0.124
    [INFO RSZ-0046] Found 402 endpoints with hold violations.
        final |       0 |     361 |            0 |    +0.3% |   0.050 |   0.000 | u_frame_queue/g_bank[0].u_bank/ram_data[55]_reg/D
    [INFO FLW-0050] 1274 nets to route again
    [INFO FLW-0051] 11 trunk and branch nets held as routed

Sign-off then failed on one item, output hold at the typical corner::

    FAIL  slack  38 of 39 items passed
          fail output_hold/func/typ_1p20V_25C: -0.53603 ns (at least 0),
          u_preemption_merge/pcs_txd[4]_reg/Q to pcs_txd[4]; 10 of 51
          endpoints miss, by 5.117 ns in all

Setup at the slow corner passed with 0.112 ns and hold at the fast corner
with 0.023 ns, and so did design, size, structure, antenna, placement,
equiv, grid, crossings, routing, lvs, parasitics, electrical, corners,
coverage, bench and macros. The run was then stopped, so DRC and the
remaining checks did not run in it. The project's checks were run by hand on
its database afterwards with ``make -k checks``::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    func slow: clk_mac insertion 3.585 ns, limit 2.7
    func slow: clk_mac skew 1.184 ns, limit 0.6
    func slow: clk_rx skew 0.767 ns, limit 0.6
    func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.701 ns, window 2.2 to 2.6
    trunk-report: FAIL 8 limits missed
    idle-power: FAIL idle standard-cell power is 24.8% of full load, limit 18%

2. Cause
========

The functional SDC names three corner roles for the PCS budgets: slow,
fast and the flow's session with both loaded. The typical role of
sign-off and the typical view fell to the flow's branch, which takes the
PCS edge from the slow figures against the register nearest the tree's
mean. That put the PCS edge 2.292 ns after the pin at typical, while the
port flip-flops are clocked at 1.600 to 1.609 ns there. In r14 and r15 the
over-repair of run r15's cause had hidden it. The hold check read::

    1.6465 ^ u_packetizer/u_output/entry_data[181]_reg/CLK (reference register)
    0.6669    2.3633   output external delay
                                        -1.8273   data arrival time
                                        -0.5360   slack (VIOLATED)

The requirements set hold at the slow and fast corners only, and the fast
corner already takes the PCS edge at the port flip-flops' mean arrival
(design review DR-11). Commit bf9e866 gives the typical role the same rule,
within the limits' bounds for the byte lane. Run r17 repeats the run on that
commit.

3. Figures
==========

=================================  ====================  ====================
Figure                             r15                   r16
=================================  ====================  ====================
Hold miss before the eco stage     -0.624 ns             -0.124 ns
Hold buffers from the eco stage    183                   361
Setup WNS, func, slow              -0.498 ns             0.112 ns
Output hold, typical               met (over-repaired)   -0.536 ns
Cell area after eco                988,384 um2           991,419 um2
=================================  ====================  ====================

The layout picture is ``r16_route.png``. The clock stage of r15, r16 and
r17 gave slightly different trees from the same placed database (982,942 to
983,091 um2 of cells after it), so the runs are not repeats of each other.

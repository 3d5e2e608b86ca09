=============================================================================
r21: clock pin slew met, sign-off fails one status read path's setup
=============================================================================

Run r21 is ``make signoff`` on a fresh clone of commit ebe6a0a with an empty
build folder, at eight threads, in one piece. Against r19 it adds the leaf
buffers for outlying clock sinks (ad68bde) and the eco stage's marker
reports every fourth iteration. The whole target took 5,188 s.

1. Sign-off
===========

The clock pin slew that failed r19 now passes (22 of 22 clock items), and
one setup path fails instead::

    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.123 ns (at least 0),
          u_status_port/read_address[0]_reg/Q to u_status_port/sts_rdata[10]_reg/D;
          1 of 18660 endpoints miss, by 0.123 ns in all
    SIGNOFF FAIL ctb (not signed off): 27 passed; failed: slack

Every other check passed: clocks, electrical, DRC (no marker, density not
checked), LVS, antenna, IR drop, bench, gate simulation, coverage and
mutants. Hold slack was 0.018 ns, sign-off power 22.06 mW and the cell area
1,001,610 um2 (54.5%).

2. Cause
========

The eco stage's own figures after its first round show the path, and a
worse one that neither sign-off mode has::

    eco_before  setup_wns_ns -1.333  hold_wns_ns -0.319
    eco_round1  setup_wns_ns -0.794  setup_tns_ns -58.092  hold_wns_ns 0.019
      u_status_port/sts_rdata[10]_reg/D   -0.30 (VIOLATED)
      test_mode to u_line_buffer/last_start_time[13]_reg/RESET_B  -0.794 (recovery)

The first round's setup repair started at -0.978 ns and, in a rerun of the
stage on a copy of r21's routed database, ended at +0.102 ns on its own
estimate. The routing of its 1,238 changed nets then cost the status read
path at least 0.4 ns, through sg13g2_buf_1 repeaters that drive 112 to 148
fF at slews of 0.71 to 0.93 ns. The second round only buffered slew
violators and did not time setup again. The flow also times test_mode free,
so its recovery paths into the reset pins appear at 8 ns, although test_mode
is 0 in this mode and the shift mode runs at 40 ns.

Fix (af20bd3): setup is repaired with test_mode and scan_en at 0, as
sign-off times the mode, and a second setup repair follows the slew repair
on the extracted result of the first round. Run on a copy of r21's routed
database, the second repair started at -0.296 ns on sts_rdata[10] and ended
at +0.105 ns on its own estimate with one cell resized and four pins
swapped. That copy did not go through sign-off.

3. Project checks
=================

The project's checks gave the lines below, and each rejected its bad input::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    func slow: clk_mac insertion 3.278 ns, limit 2.7
    func slow: clk_mac skew 0.862 ns, limit 0.6
    func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.700 ns, window 2.2 to 2.6
    trunk-report: FAIL 5 limits missed
    idle-power: PASS idle standard-cell power is 16.9% of full load, limit 18%

The table below compares r21 with r19.

=========================================  ===============  ===============
Figure                                     r19              r21
=========================================  ===============  ===============
Sign-off                                   FAIL clocks      FAIL slack
Setup, hold slack (func)                   0.189, 0.020 ns  -0.123, 0.018 ns
Clock pin slew at typical                  197.4 ps         passes
clk_mac insertion, skew                    3.354, 0.950 ns  3.278, 0.862 ns
clk_csi, clk_rx skew                       0.692, 0.647 ns  0.574, 0.593 ns
Idle share                                 16.8%            16.9%
=========================================  ===============  ===============

4. Not checked
==============

DRC did not check density. The fix was not run through sign-off in this
run.

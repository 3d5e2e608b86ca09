=============================================================================
r10: make signoff in one piece from a clean checkout
=============================================================================

Run r10 is ``make signoff`` on a fresh clone of commit 4e9937c (RTL frozen
at 7fee403, the clock stage with each regional gate's drive buffer held
beside it) with an empty build folder, at eight threads. It is the first
run of the whole chain in one piece: synthesis to GDS, the hand-off views
and ``signoff run`` in both modes. It took 9,012 s (2 h 30 min): 77 minutes
of flow to the views, then 74 minutes of sign-off, most of it DRC.

1. What was seen
================

The flow stages ran without a stop. The eco stage found the routed design
at -0.649 ns on its extraction (a status read mux cell, sg13g2_a21oi_1,
driving 0.207 pF at 2.6 ns of slew) and repaired it with seven resizes::

    eco_before  setup_wns_ns -0.649  setup_tns_ns -3.534  hold_wns_ns -0.254
    [INFO RSZ-0094] Found 13 endpoints with setup violations.
        final |  0 | 7 | 0 | 0 | 2 | +0.0% | 0.037 | ...
    eco         changed_nets 1069  router_violations 0  antenna_violations 0

Sign-off's verdict and the items that failed::

    FAIL  parasitics  2 of 47924 loaded nets have no or partial parasitics:
                      clknet_trunk_clk_csi_0_branch_0, clknet_trunk_clk_mac_2_branch_1
    FAIL  routing     opens: clknet_trunk_clk_mac_2_branch_1 (clock_pad_509/A does not
                      reach u_clock_control/u_gate_packetizer/u_cell/CLK), ...
                      rules/Min_Width/TopMetal1: 2, rules/Min_Area/Metal5: 2
    FAIL  lvs         opens: 2 opens, the same two nets in 2 pieces
    FAIL  drc         rule/M5.d: 2 at (399.84, 675.36), (420.48, 675.36)
                      rule/TM1.a: 2 at (959.06, 1058.40), (959.06, 1073.10)
    FAIL  slack       pending/setup/func/slow: nothing fails under the pending row
    OPEN  electrical  slew/func/slow: 67 pins over; worst _43703_/A2 1.838 ns
    OPEN  clocks      slew/func/typ: 351.23 ps (at most 150); 56 of 8755 pins over
    FAIL  record      setup_slack_ns: 0.19689, recorded as -0.054789
    SIGNOFF FAIL ctb (not signed off): 21 passed; failed: routing, drc, lvs,
                      parasitics, slack, record; open: clocks, electrical

Setup is met at the slow corner (0.197 ns) and hold at all corners (worst
0.036 ns at fast), so the slack check failed only on its stale pending
row. The bench, coverage,
mutants, gatesim, equivalence, crossings, placement, macros, grid, antenna,
power, IR drop and goals passed.

2. Cause
========

Every failure of routing, LVS, parasitics and DRC lies on two branch nets
of the trunk. The eco stage takes the trunk's rule off and routes about a
thousand changed nets; its detailed router reworked parts of the untouched
branch nets at default width, left each in two pieces, and left a
TopMetal1 shape under the 1.64 um minimum width and two Metal5 shapes under
the minimum area. The route stage's database has both nets whole (the
diode ANTENNA_82 on branch 1 was placed there, not in the eco stage).

The electrical misses are those of r09: repair_design in the eco stage
reports every slew violation repaired, but a 241 um two-pin net
(_43702_ to _43703_) and the A_ADDR and A_DIN pins of bank 3 and the
express queue still miss at sign-off. The clock slew misses sit on leaves
whose driver the tree builder left up to 280 um from its five sinks, across
bank 0 (write-buffer flops at y = 257 to 280 um, their leaf buffer at
y = 548 um).

``make signoff`` stopped after the failed sign-off, so the project's checks
did not run in it. They were run afterwards in the same folder with
``make checks checks-cases``.

3. Fixes that followed
======================

- The eco stage keeps each trunk and branch net's shapes as routed and
  routes any net whose shapes changed again on its own with the rule
  (commit 6f8eb77). On r10's routed database 7 of 9 nets were reworked and
  routed again clean. Two ways of holding the nets as routed failed first:
  special nets with blockages of their shapes lost the port nets' guides
  (DRT-0218), and special nets with their shapes as special wires stopped
  the router (DRT-0053).
- The eco stage buffers every net that keeps a slew miss after
  repair_design, beside the macro pin it drives or beside its driver
  (34 nets on r09's database, 42 on r10's), and repairs setup to 0.1 ns,
  since sign-off read r09 0.08 ns worse than the stage did (commit 1cd52c8).
- The clock stage moves every leaf driver more than 40 um from the middle
  of its sinks to that middle (521 on r10's placement; commit 1cd52c8).
- ``make signoff`` records the run and runs the checks whatever the verdict
  (commit 6f8eb77).

4. Figures
==========

The table compares r10 with r09, both from sign-off.

=================================  ====================  ====================
Figure                             r09                   r10
=================================  ====================  ====================
Setup WNS, func, slow              -0.055 ns             0.197 ns
Hold WNS, all corners              0.040 ns              0.036 ns (fast)
Slew misses at slow                61 pins               67 pins
Clock slew at typical              320 ps, 45 pins       351 ps, 56 pins
Trunk nets open                    0                     2
DRC                                clean                 4 shapes, trunk only
Wall time                          by hand               9,012 s in one piece
=================================  ====================  ====================

The layout picture is ``r10_route.png``; it matches r09's, since the
placement is the same.

=============================================================================
r13: the trunk held through the eco stage, and a pad chain across a macro
=============================================================================

Run r13 is ``make signoff`` on a fresh clone of commit 37d9736 with an empty
build folder, at eight threads. It was the first run of three changes: the
clock stage moves a sink that lies more than 120 um from its leaf mates to a
nearer leaf of the same tree, the eco stage holds every trunk and branch net
as a special net while it routes, and the eco stage buffers slew a second
time on its own extracted, routed result. Make stopped after 6,228 s at the
hand-off LEF. The sign-off checks below were then run by hand on the
finished database (``signoff run --only`` without bench, coverage, mutants,
gatesim, equiv, power and ir), and the project's checks were not run.

1. What was seen
================

The clock stage moved 518 outlying sinks. The eco stage kept all 12 trunk
and branch nets as routed through both of its rounds::

    [INFO FLW-0049] 518 outlying sinks moved to a nearer leaf
    eco_before  setup_wns_ns -1.143  setup_tns_ns -41.675  hold_wns_ns -1.302
    [INFO FLW-0052] 49 buffers placed or resized for slew
    [INFO FLW-0050] 857 nets to route again
    [INFO FLW-0051] 12 trunk and branch nets held as routed
    [INFO FLW-0054] 1 buffers placed or resized for slew after routing
    eco         changed_nets 859  router_violations 0  antenna_violations 0

The hand-off LEF stopped make::

    abstract_lef: OBS on Metal1 is not the whole block ((0.0, 0.0, 2375.52,
    1584.62)); rerun with -bloat_occupied_layers

Sign-off on the finished database::

    PASS  design, placement, parasitics, corners, grid, lvs
    FAIL  antenna     pending/nets: nothing fails under the pending row
    FAIL  crossings   pending/unlisted/func, pending/synchroniser/*: nothing
                      fails under the pending rows
    FAIL  electrical  pending/slew/*: nothing fails under the pending row
    FAIL  clocks      pending/slew/*: nothing fails under the pending row
    FAIL  slack       setup/func/slow_1p08V_125C: -1.1059 ns,
                      u_line_buffer/u_sram_0/u_macro/B_DOUT[10] to
                      u_line_buffer/rd_data[10]_reg/D; 32 of 18656 endpoints
    OPEN  routing     rules/Metal_Spacing/Metal4: 1, clknet_trunk_clk_rx_0 and
                      ptp_time[31] at 964.800 1554.605 um
    FAIL  drc         rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch:
                      0.21 um.' at (964.74, 1554.61), 4,558 s

2. Causes
=========

Every fault of r11 that sign-off had found in antennas, crossings, slew and
clock slew is gone, so those rows of the pending list had nothing under
them. The trunk nets held as special wires came through the eco stage
unchanged, and the routing check and DRC found one spacing break, the same
in both, and nothing else.

That one is a minimum-area patch of the held clknet_trunk_clk_rx_0 (a
Metal4 rectangle at its root buffer's pin). The odb path iterator that
copied the trunk's shapes into special wires leaves out a wire's RECT
patches, so the router did not see it and passed ptp_time[31] 0.2 um away.

The setup miss is the line buffer's read clock pin, 1.8 ns late. The five
balancing pads ahead of it were placed at the macro's middle, and legalizing
put them by turns above and below the macro, 280 um apart, so the chain ran
across the macro four times. r11 had the same chain with one crossing and met
setup by luck of the legalizer.

The LEF stop comes from the route stage: clk_rx, a trunk port net with the
double-width rule, went up to TopMetal1 0.84 um below the north edge, and the
rule's 1.64 um wire end reached 0.8 um beyond the die.

3. Fixes that followed
======================

- A buffer ahead of a macro is placed at the macro's clock pin (commit
  8a00fa8). On r13's placement the pads then sit under the pin, and the pin's
  path from its gate shortens from 2,604 to 1,586 um.
- The eco stage reads the trunk nets' patches from a DEF of the routed
  database and holds them with the nets (3d74be4, 90 patches on r14).
- A trunk port net whose wire passes the die edge is routed again in the
  eco stage at the default width and keeps no rule (903f462).
- The pending rows of antennas, crossings, slew and clock slew were removed
  (e4f59fc).

4. Figures
==========

The table compares r13 with r11. The r13 figures come from sign-off on the
finished database, run by hand after make stopped.

=================================  ====================  ====================
Figure                             r11                   r13
=================================  ====================  ====================
Setup WNS, func, slow              0.029 ns              -1.106 ns
Slew misses at slow                10 pins               0
Clock slew at typical              287 ps, 23 pins       within 150 ps
Antenna                            1 net                 0
Routing faults                     29 (trunk rerouted)   1 (trunk patch)
Trunk nets after the eco stage     10 of 12 reworked     12 of 12 as routed
LVS                                clean                 clean
DRC                                not finished          1 (the trunk patch)
=================================  ====================  ====================

The layout picture is ``r13_route.png``. Bench, gatesim, equivalence,
mutants, power, IR drop and the project's checks were not run on r13.

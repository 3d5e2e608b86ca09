=============================================================================
r11: the idle-power RTL through make signoff from a clean checkout
=============================================================================

Run r11 is ``make signoff`` on a fresh clone of commit 6f8eb77 with an empty
build folder, at eight threads: the RTL of the idle-power change (freeze at
371788b), the frozen outline (2,375.52 x 1,583.82 um), the clock stage that
moves leaf drivers to their sinks and builds clk_rx like clk_csi, and the
eco stage that buffers leftover slew, repairs setup to 0.1 ns and routes
reworked trunk nets again with their rule. The flow reached the views in 96
minutes. The project's checks were run beside sign-off with ``make -k
checks`` in the same folder once the views were written.

1. What was seen
================

Global routing left setup at -0.776 ns on its estimate. On the extracted
routed design the eco stage started at -0.435 ns and repaired to -0.012 ns
against its 0.1 ns margin, with 35 slew buffers and 144 hold buffers::

    eco_before  setup_wns_ns -0.435  setup_tns_ns -4.427  hold_wns_ns -0.345
    [INFO FLW-0052] 35 buffers placed or resized for slew
    final | 0 | 26 | 0 | 0 | 12 | +0.0% | -0.012 | ... | u_line_buffer\/rd_data\[13\]_reg/D
    [INFO FLW-0053] 10 trunk and branch nets reworked by the router: clk_rx
                    clknet_trunk_clk_mac_1 clknet_trunk_clk_csi_0 ...
    eco         changed_nets 786  router_violations 0  antenna_violations 1

Sign-off's results up to the time of this record::

    PASS  bench, coverage, gatesim, equiv, structure, placement, grid,
          parasitics, corners, constrained, exceptions, sdc, macros, power,
          rtl, mutants (27 of 30, 18 of 20), lvs
    PASS  ir          0.11 % (worst 1.30 mV) with the 248 TopMetal2 feed points
    FAIL  slack       pending/setup/func/slow: nothing fails under the pending row
                      (setup 0.029 ns at slow, hold 0.042 ns at fast)
    OPEN  electrical  slew/func/slow: 10 pins over; worst place21289/A 1.192 ns
    OPEN  clocks      slew/func/typ: 286.7 ps (at most 150),
                      u_command_fifo/entries[5][5]_reg/CLK; 23 of 8942 pins over
    FAIL  antenna     clknet_trunk_clk_mac_2_branch_0 on Metal5 at clock_pad_512/A
                      (ratio 543.68, at most 200.00)
    FAIL  crossings   unlisted: u_clock_control.u_gate_unpacker.enable_reg (clk_csi)
                      to u_clock_control.u_sync_active.sync_stage1[1]_reg (clk_mac)
    FAIL  routing     rules/Metal_Spacing/Metal5: 26, _19833_ and
                      clknet_trunk_clk_mac_2_branch_0 at 1181.470 977.180 um, ...
                      rules/Metal_Spacing/TopMetal1: 3, VSS and clk_rx at 1004.700 1566.520 um

The project's checks::

    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    full     108797 to 477917 ns  cells 21.2385 mW  macros 0.6006 mW
    idle     519125 to 539125 ns  cells  5.2138 mW  macros 0.0438 mW
    idle-power: FAIL idle standard-cell power is 24.5% of full load, limit 18%
    trunk-report: FAIL 52 limits missed (clk_mac 2.492 to 3.704 ns, skew 1.212;
                  clk_rx skew 0.787; routing part: trunk nets differ from route.odb)

2. Causes
=========

Idle power fell from 70.5% (r09) to 24.5% of full load. In the blanking
window the clock network (trunk, branches, taps, pads and the gates' clock
pins) draws 2.90 of the 5.26 mW that OpenSTA reports, sequential cells
1.82 mW and combinational cells 0.50 mW (power_idle.log). It has not been
broken down by tree yet. The balancing pads are one candidate, since the
clock tree pads every region up to its latest one.

The clock tree's latest region is now the control region (1,164 sinks, 46
clock gates from synthesis, spread over the whole die): its local tree
takes 1.209 ns against the budget's 0.58, and its sinks reach 3.704 ns.
Every other region was padded up to it, by five to eight pads ahead of each
bank, the credit and the egress trees. The regional gate is sized for a
region by its count of loads, and the control region has too few direct
loads for taps although its sinks span the block.

The trunk nets that the eco stage routed again with their rule came out
connected and at double width, but with 26 Metal5 and 3 TopMetal1 spacing
breaks against the wires around them, which sign-off holds to the LEF's
width-dependent spacing. The antenna round ran before those nets were
routed again, so one of them kept a Metal5 ratio of 543.68.

The crossing entry named unpacker_enable_reg, which synthesis merged into
the gate wrapper's own enable register.

3. Fixes that followed
======================

- The crossing entry names u_clock_control.u_gate_unpacker.enable_reg, and
  the eco stage repairs antennas after routing the trunk nets again (commit
  2324ff1). Neither has been run yet.
- Open for the next run: holding the trunk nets as routed through the eco
  stage (a DEF taken through a scratch session, with the held nets special,
  is the way not yet tried), taps for regional gates whose sinks span the
  block, and the rest of the idle power.

4. Figures
==========

The table compares r11 with r10, both from sign-off and the project's
checks on a clean checkout.

=================================  ====================  ====================
Figure                             r10                   r11
=================================  ====================  ====================
RTL                                7fee403               371788b
Die                                2,339.52 x 1,568.70   2,375.52 x 1,583.82
Cell area after eco                960,266 um2           987,739 um2
Setup WNS, func, slow              0.197 ns              0.029 ns
Hold WNS, all corners              0.036 ns (fast)       0.042 ns (fast)
Slew misses at slow                67 pins               10 pins
Clock slew at typical              351 ps, 56 pins       287 ps, 23 pins
clk_mac insertion, skew (slow)     3.348, 0.914 ns       3.704, 1.212 ns
Idle power, share of full load     not measured (open)   24.5%
Trunk nets                         2 open                whole, 29 spacing
Flow to the views                  77 min                96 min
=================================  ====================  ====================

The layout picture is ``r11_route.png``. DRC was still running when this
record was written, so the run's verdict is not recorded here.

=============================================================================
r04: first routed ctb with scan, trunk and sign-off
=============================================================================

Run r04 (commit fc9ad39, 8 threads, ``make handoff``) is the first to take
the full-size netlist from synthesis to GDS with the scan hooks in the flow:
scan flops replaced in the floorplan stage, eight chains stitched after
global placement, the clk_mac trunk and regional trees, routing on Metal2 to
TopMetal1, fill and the hand-off views. It took 57.5 minutes. The whole of
``signoff run`` was then run on its database and GDS.

1. What was seen
================

Routing closed without a marker::

    [INFO GRT-0096] Final congestion report:
    Total          2186223        421631           19.29%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.

The sign-off run took 73.6 minutes, 4,410 seconds of it in DRC. It passed
lock, design, bench, coverage, mutants, gatesim, size, structure, equiv,
rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, constrained, exceptions, sdc and goals. The
record check failed only because runs/signoff.csv had no row yet. It
failed these::

    FAIL  slack   setup/func/slow: -0.28896 ns, u_frame_queue/g_bank[3].u_bank/u_ram/u_macro/A_DOUT[45]
                  to u_frame_queue/bank_read_data[237]_reg/D; 15 of 18253 endpoints miss
                  hold/func/slow: -0.15004 ns, pcs_tx_hold to u_preemption_merge/hold_reg/D
                  hold/func/fast: -0.075185 ns, g_bank[3].u_bank/ram_enable_reg/Q to A_MEN
    FAIL  electrical  slew/func/slow: 259 pins over; worst _42484_/A2 2.062 ns (at most 1)
    FAIL  clocks  slew/func/typ: 274.76 ps (at most 150), u_status_port/sts_rdata[20]_reg/CLK;
                  45 of 8755 pins over

The project's trunk report on the extracted database (both modes, both
corners) missed 15 limits, all at the slow corner. Enable slack was
positive at every regional gate, at least 4.73 ns for setup and 0.61 ns for
hold.

==========================  =================  ===================
Figure                      Clock stage        Extracted
==========================  =================  ===================
clk_mac sinks (slow)        2.353 to 2.628 ns  2.544 to 3.283 ns
clk_mac skew (slow)         0.275 ns           0.738 ns
Bank 3 region mean          2.480 ns           3.156 ns
Packetizer region mean      2.476 ns           2.959 ns
PCS port flops (slow)       2.382 to 2.44 ns   2.660 to 2.709 ns
clk_csi, clk_rx (slow)      1.928, 1.437 ns    2.133, 1.741 ns max
Cell area                   949,768 um2        950,388 um2
Utilization                 54.4%              54.4%
==========================  =================  ===================

.. image:: r04_route.png

The picture shows the routed database with the macros in blue, cell
density in grey and the clock gates in red.

2. Diagnosis
============

The setup miss and most hold misses sit around bank 3. Its regional gate
and the gate's drive buffer ended 350 um apart: the gate's target, the
centre of its sinks, fell on bank 2, and the legalizer pushed the gate up
into the north channel and the buffer down into the spine. The gate's weak
output then drove 89 fF (0.47 ns, 0.56 ns slew). The same happened to the
packetizer gate (370 um). The macro's clock pin and its capture registers
were also on different leaves, 0.5 ns apart, and the capture registers lay
152 um from the pins on average, with two wire buffers in the 0.6 ns that
the read leaves. The placer had pulled every macro's capture registers
toward their loads (template 518 um, express queue 222 um).

Outside those regions the extracted latency runs 0.17 to 0.31 ns over the
clock stage's placement estimate, so the 2.25 ns that the stage aimed at
came out near 2.7 ns. The routing stage repaired nothing, so long routed
nets kept the slew of the placement estimate's buffering.

3. Fixes that followed
======================

Commit 1443823, for run r05: capture registers are put beside their macro
pins after global placement (416 registers), regional gates are legalized
before their drive buffers are placed, the tree aims at 2.15 ns, and the
routing stage repairs slew, capacitance and hold on global-route
parasitics before detailed routing. The clock slew at the typical corner
(leaves of 5 sinks spread over 264 um under the status port) is not
addressed by that commit.

4. Idle power
=============

The project's idle-power check on this database gave 72.9% of full load
(17.15 of 23.53 mW of standard-cell power, typical corner) against the 18%
limit. The egress gate stays open while the credits recover, and the
always-on part draws about 14 mW in blanking. The breakdown and the changes
it calls for are listed as W-8 in the review table.

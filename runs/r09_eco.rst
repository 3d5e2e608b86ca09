=============================================================================
r09: eco stage without the trunk rule, hold met
=============================================================================

Run r09 repeated the eco stage, finish, GDS and views on the routed
database of r07, in a folder of its own, with commit 6b45b53: the trunk's
non-default rule is off for the whole eco stage. Its clock-stage database
is r06's (frozen RTL), so the fix that holds the gates' drive buffers is not
in it. Sign-off was run on it with every check but DRC in one run
(``--record``), and DRC in a run of its own.

1. What was seen
================

The eco stage found and repaired as in r07, and routed clean after one
antenna round::

    eco_before  setup_wns_ns -0.058  setup_tns_ns -0.118  hold_wns_ns -0.340
    [INFO FLW-0050] 781 nets to route again
    [INFO ANT-0001] Found 7 pin violations.   (then 0 after one round)
    eco         cell_area_um2 958731  router_violations 0  antenna_violations 0

The trunk net that r07 and r08 left open is whole in the finish stage's
extraction, and sign-off's parasitics check passed. Sign-off's results:

    FAIL  slack       setup/func/slow: -0.054789 ns, u_packetizer/ev_stream[0]_reg/Q to
                      u_packetizer/u_control/state[0]_reg/D; 2 of 18276 endpoints miss
    OPEN  electrical  slew/func/slow: 61 pins over; worst _43703_/A2 2.093 ns (at most 1)
    OPEN  clocks      slew/func/typ: 320.17 ps (at most 150); 45 of 8755 pins over
    PASS  ir          VDD at the 240 points of power.sources; VSS at the 248 points
    SIGNOFF FAIL ctb (not signed off): 25 passed; failed: slack, record; open: clocks,
                      electrical; not run: frozen, drc, rebuilt, levels, faults

The 25 checks that passed include bench, coverage, mutants (29 of 30 and
18 of 20), gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, parasitics, power (22.5 mW), ir (0.35%, 4.24 mV),
lvs, constrained, exceptions, sdc and goals. Hold is met in both modes at
all three corners, worst 0.040 ns at the fast corner. The record check
failed only on a pending row for it that was stale when the run started;
the run wrote runs/signoff.csv. The run took 21 minutes. DRC, run on its
own beside it, passed (3 of 3 items, 4,573 s; density was not checked).

The project's checks on r09: scan shift passed (8 chains, 8,748 flops,
1,477 shift cycles); the trunk report missed 15 limits, all of them clk_mac
insertion and skew and the PCS port flops at the slow corner, and found
enable slack of at least 4.57 ns (setup) and 0.74 ns (hold) at every gate
in both modes and corners; idle power was 70.5% of full load (15.57 of
22.08 mW of standard-cell power), against 72.9% on r04 before the stream
counters got their load enables.

==============================  =====================  =====================
Figure                          r04                    r09
==============================  =====================  =====================
Setup WNS, func, slow           -0.289 ns, 15 paths    -0.055 ns, 2 paths
Hold WNS, all modes, corners    -0.150 ns              met
Pins over the slew limit, slow  259                    61
clk_mac sinks (slow)            2.544 to 3.283 ns      2.562 to 3.665 ns
clk_mac skew (slow)             0.738 ns               1.103 ns
PCS port flops (slow)           2.660 to 2.709 ns      2.890 to 2.987 ns
Cell area after routing         950,388 um2            958,731 um2
==============================  =====================  =====================

.. image:: r09_route.png

2. Diagnosis
============

The clock is later than in r07 at the gates (bank 3's gate pin at 1.311 ns
against 1.088 ns), since the eco stage rerouted part of the trunk without
its double-width rule. Below the gates the figures are r06's clock stage,
with bank 3's and the packetizer's drive buffers 300 um and about 160 um from
their gates. The two setup misses start at the packetizer's stream select
register, whose fanout spans the packetizer. The eco stage's repair on its
own extraction saw -0.058 ns there and resized one cell. The remaining slew
misses are a two-pin net of 2.09 ns and macro input pins of bank 3 and the
express queue over their own limits, which the eco stage's repair did not
take.

3. What follows
===============

The next run starts again from the clock stage with the drive buffers held
beside their gates (commit 6b45b53; the clock-stage trial gave clk_mac
2.175 to 2.548 ns on the placement estimate), and the eco stage needs a way
to keep the trunk's routing as it is, or to check it, before its timing
repair can be relied on.

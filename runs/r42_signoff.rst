=============================================================================
r42: release 1.6, antenna diodes at the macros and a margin round
=============================================================================

Run r42 builds release 1.6 from commit ac7578d. The RTL, synthesis,
floorplan, power grid, placement and clock tree are those of release 1.5
(run r39's databases). The route stage puts a diode beside every macro
input and every gate that a macro drives, as in run r40, and the eco stage
ends with a round that puts a diode beside every gate pin at 90% of an
antenna ratio limit or more by check_antennas. The route database was r40's,
since the route stage and its inputs were unchanged. ``make handoff`` then
ran the eco stage onwards, and ``signoff run signoff/ctb.toml -j 8
--record`` ran beside ``make -k checks checks-cases checks-view-cases``.

1. Result
=========

The eco stage's last round found 30 pins on 23 nets and routed them again
with no marker::

    [INFO FLW-0067] 30 gate pins at 90% of an antenna limit or more
    [INFO FLW-0050] 23 nets to route again
    [INFO ANT-0002] Found 0 net violations.

Sign-off passed with 29 checks, and the project's checks passed beside it,
the new antenna check on the GDS among them::

    PASS  antenna      1 of 1 items passed, 413 s
    PASS  slack        39 of 39 items passed, 1163 s
    PASS  ir           2 of 2 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 2051 s
    SIGNOFF PASS ctb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 9034 flops, 1571 shift cycles
    trunk-report: PASS (trees, levels, routing) table in build/checks/trunk_report.rst
    idle-power: PASS idle standard-cell power is 17.6% of full load, limit 18%
    liberty-check: PASS Every arc is within 0 to 0.050 ns of pessimism
    gds-antenna: PASS no gate over an antenna limit in build/flow/ctb/handoff/ctb.gds

The run wrote the ctb rows of runs/signoff.csv (commit aa9a784).

The layout picture (runs/r42_signoff.png) marks the diodes of the route
stage and the margin round in green.

2. Before and after
===================

The main figures of release 1.5 and release 1.6 are compared below.

=====================================  ==================  ==================
Figure                                 Release 1.5 (r37)   Release 1.6 (r42)
=====================================  ==================  ==================
Gates over an antenna limit in the     11 (r39, up to      none
GDS                                    257.0 on Metal3)
Setup slack, func, slow                0.194 ns            0.235 ns
Hold slack, worst corner               0.053 ns            0.065 ns
Power at full load, typical            20.153 mW           20.196 mW
Idle standard-cell power               17.5%               17.6%
Placed cells                           51,148              53,830
Utilization                            54.9%               55.4%
clk_mac insertion, slow                2.118 to 2.641 ns   2.123 to 2.665 ns
clk_mac skew, slow                     0.523 ns            0.542 ns
PCS port flip-flops after the pin      2.257 to 2.259 ns   2.253 to 2.268 ns
=====================================  ==================  ==================

The 2,682 more cells are mostly the 2,638 diodes of the route stage and the
eco stage's margin round. The database holds 2,773 diodes, 135 of them from
the router's own repair, whose count in r39 was not read. Idle power is 0.4 points below its limit.

3. Not checked
==============

- The antenna check on the GDS holds every gate to the limit of 200, so
  its result is no closer than the deck's drawn gate areas. It ran in deep
  mode on the GDS with the kit's SRAM layouts, whose own nets it measures
  as they are drawn.
- The run started from r39's clock tree database and r40's route database
  and did not rebuild them. A clean checkout was not built in this run.
- The clock stage's orientation difference between builds, seen in run r37,
  was not looked into.

=============================================================================
r28: seventh clock attempt with the eco leaf step, signed off
=============================================================================

Run r28 is ``make signoff`` on a fresh clone of commit f403979 (RTL 864b144)
with an empty build folder, at eight threads, in one piece, alone on the
machine. The whole target took 10,009 s, of which the sign-off command's DRC
took 4,231 s.

.. image:: r28_signoff.png

1. Change
=========

The flow is r27's (runs/r27_signoff.rst) with the two fixes of commit
f403979. The clock stage cuts the ten PCS output flip-flops in halves of at
most seven, and the eco stage balances the clock leaves on the route
stage's extraction before its first repair. Its own lines::

    [INFO FLW-0065] clk_mac: leaf clknet_tree_2117 at 2.697 ns, pad clock_pad_291 removed
    [INFO FLW-0065] clk_mac: leaf clknet_tree_2118 at 2.703 ns, pad clock_pad_292 removed
    [INFO FLW-0057] clk_mac: leaf clknet_tree_103 at 2.105 to 2.105 ns, latest 2.661 ns, 1 pads
    [INFO FLW-0057] clk_mac: leaf clknet_tree_106 at 2.106 to 2.107 ns, latest 2.661 ns, 1 pads

2. Results
==========

The sign-off command passed every check in both modes::

    PASS  electrical   19 of 19 items passed, 619 s
    PASS  slack        39 of 39 items passed, 629 s
    PASS  lvs          13 of 13 items passed, 1393 s
    PASS  clocks       22 of 22 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 4231 s
    SIGNOFF PASS ctb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack was 0.287 ns (func, slow) and hold slack 0.050 ns at worst
(func, fast). The cell area after the eco stage was 1,009,913 um2, at 54.7%
utilization.

The project's checks passed::

    trunk-report: PASS (trees, levels, routing) table in build/checks/trunk_report.rst
    idle     519125 to    539125 ns  cells    3.5988 mW  macros    0.0438 mW
    idle-power: PASS idle standard-cell power is 17.4% of full load, limit 18%
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    four-state: PASS 400 cycles after reset, no unknown control output

The table below compares the trunk at the slow corner in func mode.

=========================================  ===============  ===============  ===============
Figure (func, slow)                        r22 (release)    r27              r28
=========================================  ===============  ===============  ===============
clk_mac insertion, skew                    3.273, 0.880 ns  2.698, 0.600 ns  2.660, 0.513 ns
clk_mac sinks                              2.394 to 3.273   2.098 to 2.698   2.147 to 2.660
clk_csi insertion, skew                    2.388, 0.648 ns  2.027, 0.464 ns  2.028, 0.461 ns
clk_rx insertion, skew                     2.392, 0.675 ns  2.580, 0.423 ns  2.578, 0.425 ns
PCS output flip-flops                      2.585 to 2.604   2.298 to 2.337   2.313 to 2.364
pcs_tx_hold register                       2.709 ns         2.483 ns         2.491 ns
Gate enable slack, setup and hold          4.491, 0.501 ns  4.463, 0.461 ns  4.462, 0.462 ns
Pads ahead of and inside trees             63, 541          69, 564          69, 564
Limits missed                              12               2                0
Idle share                                 16.9%            17.4%            17.4%
=========================================  ===============  ===============  ===============

Every trunk and branch net came out of the eco stage as routed. The two
removed pads took the queue's latest sinks from 2.698 ns in r27 to 2.660
ns, and the two added ones the egress leaves from 2.098 ns to 2.147
ns, so the skew has 0.087 ns and the insertion 0.040 ns of margin.

3. Outcome
==========

Run r28 is the first run that gives SIGNOFF PASS together with every
project check, so the block is signed off at commit f403979, which is
release 1.2. The sign-off command's DRC notes that density was not
checked, and that the kit's SRAM macros are black boxes to it.

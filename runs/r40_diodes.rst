=============================================================================
r40: diodes at the macro pins, and r41, a margin on detailed routes
=============================================================================

Run r40 built release 1.5 with the route stage of commit 2ed7373, which
puts an antenna diode beside every macro input and every gate that a macro
drives before the global route. It started from the clock tree database of
run r39, ran ``make handoff``, then ``signoff run signoff/ctb.toml -j 8
--record`` in a clone of its own beside the project's checks and ``make
gds-antenna``.

1. Result
=========

The route stage added 2,608 diodes. Their legalization moved cells by 0.7 um
on average and 39.1 um at most, and the global route stayed free of
overflow with 2.7% more wire (4,490,575 um against 4,373,964 um in r39).
Sign-off passed::

    PASS  antenna      1 of 1 items passed, 908 s
    PASS  electrical   19 of 19 items passed, 1225 s
    PASS  slack        39 of 39 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 2384 s
    SIGNOFF PASS ctb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed beside it, and the antenna check on the GDS
failed on one gate of the eleven of r39::

    gds-antenna: Ant.b_Metal5 ratio 200.1 (limit 200), gate at (1753.70, 792.50) in clock_pad_134 (sg13g2_buf_4)
    gds-antenna: FAIL 3 gates over an antenna limit in build/flow/ctb/handoff/ctb.gds (9 markers)

The three gates are the fingers of clock_pad_134's input, whose net
clknet_drive_u_gate_egress has no macro on it and kept the route of r39.

The main figures against run r39's database (release 1.5) are given below.

===============================  =================  =================
Figure                           Release 1.5 (r37)  r40
===============================  =================  =================
Setup slack, func, slow          0.194 ns           0.235 ns
Hold slack, worst corner         0.053 ns           0.065 ns
Power at full load, typical      20.153 mW          20.201 mW
Placed cells                     51,148             53,800
Utilization                      54.9%              55.4%
clk_mac insertion, slow          2.118 to 2.641 ns  2.122 to 2.665 ns
clk_mac skew, slow               0.523 ns           0.543 ns
Idle standard-cell power         17.5%              17.6%
===============================  =================  =================

2. Run r41
==========

check_antennas gives clock_pad_134's input a cumulative ratio of 199.53 on
Metal5, which passes. Run r41 made the route stage's first round of repair
on detailed routes unconditional and the eco stage repair at a 10% margin
before checking, from r39's clock tree database. Both stages added exactly
the diodes of r40 and the input kept its 199.53. A session of its own on
r41's eco database then ran ``repair_antennas -ratio_margin 50`` and found
no violation, so the repair does not see such a gate on a routed database.
Both changes were dropped.

3. Fix
======

The eco stage ends with a round that reads ``check_antennas -verbose``,
puts a diode beside every gate pin at 90% of a ratio limit or more, and
routes the changed nets (run r42). On r40's eco database that rule finds 30
pins, clock_pad_134's input among them.

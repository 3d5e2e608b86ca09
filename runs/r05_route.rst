=============================================================================
r05: capture registers at the pins, stopped in detailed routing
=============================================================================

Run r05 (commit 1443823, 8 threads, ``make handoff``) tried the fixes that
run r04 called for: capture registers beside their macro pins, regional
gates legalized before their drive buffers, a clock target of 2.15 ns and
repair of slew and hold on global-route parasitics. It was stopped in the
eleventh pass of detailed routing, because run r06 was to follow with the
same fixes and the changes below.

1. What was seen
================

Placement moved every capture register, and the floorplan check passed::

    [INFO FLW-0060] 416 macro capture registers moved beside their pins
    PASS scan_chains  8 chains of 988, 989, 988, 989, 988, 989, 1413, 1404 flops, one clock each

The gate fix took the gate's output from 0.385 to 0.259 ns in the
packetizer region at the clock stage. The tree still came out near 2.4 ns
and not at the 2.15 ns aimed at, since the balance raises every region to
the latest one.

==========================  =================  =================
Figure (clock stage, slow)  r04                r05
==========================  =================  =================
clk_mac sinks               2.353 to 2.628 ns  2.240 to 2.536 ns
clk_mac skew                0.275 ns           0.296 ns
Packetizer before pads      2.489 ns           2.425 ns
Setup WNS, TNS              -0.576, -0.576 ns  -0.060, -0.667 ns
Hold WNS                    -0.059 ns          0.066 ns
==========================  =================  =================

The setup figure of r04 is the PCS input's, whose reference pin moved its
maximum delay as well; commit 1443823 corrected that. On global routes the
repair fixed 185 slew violations and inserted 216 hold buffers, and the
worst setup went from -1.178 to -0.474 ns. That path is scan_en into the
clk_csi registers, timed in the flow only, against clk_mac. Detailed
routing converged more slowly than in r04::

    [INFO DRT-0199]   Number of violations = 259.     (pass 3)
    [INFO DRT-0199]   Number of violations = 163.     (pass 9)
    [INFO DRT-0199]   Number of violations = 114.     (pass 11)

2. Diagnosis and what followed
==============================

The latest region before padding is still the packetizer, whose macro
group (the template's capture registers, now at the template's pins) and
gated subtrees sit furthest from its gate. The balance pads every other
region to it, so the extracted tree is expected near 2.6 ns again. This is
recorded as W-9 in the review table.

The scan_en path is static in the functional mode and timed in the shift
constraints, so the flow no longer times it into clk_csi and clk_rx
(commit 48cfb6c). The same commit adds the eco stage. The stream counters
were also given load enables for idle power (commit 7fee403), so run r06
starts again from synthesis.

3. Not run
==========

Detailed routing did not finish, so there is no extracted timing, sign-off
run or layout picture of r05.

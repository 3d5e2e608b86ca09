=============================================================================
r19: idle power met, sign-off fails one clock pin's slew
=============================================================================

Run r19 is ``make signoff`` on a fresh clone of commit d9924b4 with an empty
build folder, at eight threads, in one piece. It carries the second
idle-power change (RTL 864b144), the clock stage with R-1 and R-2 of the
review fixed, and the tie cells that move with their capture registers. The
whole target took 5,206 s. The project's checks ran beside sign-off, each
with ``make -k``.

1. Flow
=======

With the tie cells beside their registers, the eco stage's router converged
where r18's had stalled over bank 2::

    eco_before  setup_wns_ns -1.125  setup_tns_ns -14.247  hold_wns_ns -0.308
    [INFO FLW-0052] 80 buffers placed or resized for slew
    [INFO RSZ-0032] Inserted 279 hold buffers.
    [INFO FLW-0050] 1325 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco_round1  setup_wns_ns 0.017  hold_wns_ns -0.018
    [INFO FLW-0054] 2 buffers placed or resized for slew after routing

The eco stage's own hold figure after routing was -0.018 ns at the fast
corner, on bank 3's write buffer into its data register. Sign-off, with its
own extraction, found 0.020 ns there.

2. Sign-off
===========

Sign-off failed one check in both modes::

    FAIL  clocks       20 of 22 items passed
          fail slew/func/typ_1p20V_25C: 197.4 ps (at most 150),
          u_command_fifo/entries[0][3]_reg/CLK; 1 of 8942 pins over
    SIGNOFF FAIL ctb (not signed off): 27 passed; failed: clocks;
          not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: slack (39 of 39), electrical, DRC (no marker, 862
rules, density not checked), LVS, antenna, IR drop, bench, gate simulation,
coverage and mutants. The main figures are below.

=========================================  ================================
Figure                                     r19
=========================================  ================================
Setup slack (func, slow)                   0.189 ns
Hold slack (func fast, func typical)       0.020 ns, 0.045 ns
Worst data slew at slow                    0.992 ns against 1.0
Clock pin slew at typical                  197.4 ps at one pin, limit 150
Static IR drop, worst rail                 0.13% (1.54 mV)
Sign-off power, typical                    22.06 mW
Cell area, utilization                     1,001,464 um2, 54.5%
Coverage, lines and branches               100%, 99.87%
Mutants caught, all and control            28 of 30, 18 of 20
=========================================  ================================

The failing flop sits south of line buffer 0, while the leaf buffer that the
tree builder gave it, with its three mates, sits north of the macro, 283 um
away. The clock stage moves such an outlier to a nearer leaf only if one of
its tree has room, and none had. Fix (commit ad68bde): an outlier that
finds no such leaf and lies over 200 um from its mates gets a leaf buffer of
its own beside it, on the net above its old leaf. On r19's placed database
the stage gave 30 sinks their own buffer, this flop among them.

3. Project checks
=================

The project's checks gave the lines below. Each check also rejected its bad
input::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    func slow: clk_csi skew 0.692 ns, limit 0.6
    func slow: clk_mac insertion 3.354 ns, limit 2.7
    func slow: clk_mac skew 0.950 ns, limit 0.6
    func slow: clk_rx skew 0.647 ns, limit 0.6
    func slow: pcs_txd[2] flop u_preemption_merge/pcs_txd[2]_reg/CLK at 2.606 ns, window 2.2 to 2.6
    func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.625 ns, window 2.2 to 2.6
    routing: clk_rx differs from the routed database: rule clock_trunk to none
    trunk-report: FAIL 13 limits missed
    full     108797 to 477917 ns  cells 21.6291 mW  macros 0.6006 mW
    idle     519125 to 539125 ns  cells  3.6245 mW  macros 0.0438 mW
    idle-power: PASS idle standard-cell power is 16.8% of full load, limit 18%

Against r17, the table below gives the main changes.

=========================================  ===============  ===============
Figure                                     r17              r19
=========================================  ===============  ===============
Idle share                                 24.7%            16.8%
Idle, full-load standard-cell power        5.25, 21.24 mW   3.62, 21.63 mW
clk_mac insertion, skew                    3.609, 1.209 ns  3.354, 0.950 ns
clk_csi, clk_rx skew                       0.404, 0.763 ns  0.692, 0.647 ns
PCS port flip-flops                        2.532 to 2.696   2.589 to 2.625
Balancing pads                             600              603
=========================================  ===============  ===============

clk_csi's skew rose because its always-on tree lost its inner pads. Its
ungated PPI registers now start at 1.741 ns, against 2.133 ns in r17.

4. Not checked
==============

DRC did not check density. The Liberty views were compared with the
database as in r17, and the LEF's antenna areas were written but not read
by a chip-level router.

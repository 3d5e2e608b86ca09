=============================================================================
r35: sign-off of ECO 1 as make builds it, passed
=============================================================================

Run r35 is commit 18d2037 built in the project's folder from an empty build
folder on a new machine: ``make eco1-synth eco1-handoff`` at eight threads
(4,263 s), then ``signoff run signoff/ctb_eco1.toml -j 8 --record`` beside
the project's checks on the ECO database (the commands of ``make
eco1-checks``, 2,652 s). The release 1.3 database that it starts from was
signed off again in the same folder with ``signoff run signoff/ctb.toml
-j 6``, without the release bars. It is not a release run, since the
release bars refuse ``--record``.

1. Result
=========

The sign-off command gave SIGNOFF PASS for ctb_eco1 with 30 checks passed
and wrote its 19 figures to ``runs/signoff.csv``. Lines of its summary::

    PASS  frozen       6 of 6 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 1065 s
    PASS  lvs          13 of 13 items passed, 1251 s
    PASS  gatesim      24 of 24 items passed, 1364 s
    PASS  rtl          6 of 6 items passed, 1535 s
    PASS  mutants      2 of 2 items passed, 1601 s
    PASS  drc          3 of 3 items passed, 2645 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every item of the frozen table reported 0 changes (ports, pins, pin order,
outline, placement and clock tree). The goals' counts are given in the table
below.

=================  =======  =====
Goal               Bar      r35
=================  =======  =====
cells_added        465      322
cells_moved        0        0
nets_rerouted      600      564
=================  =======  =====

The project's checks passed on the ECO database: the trunk report (clk_mac
insertion 2.148 to 2.660 ns, skew 0.513 ns; no latency of its 76 region rows
moved by more than 9 ps from release 1.3's, since the tree was held and only
the new wires' coupling changed), idle power,
scan shift through the release's chains, the four-state check and the
Liberty view check (every arc 0.002 ns pessimistic at the three corners).

2. Release 1.3 rebuilt
======================

The machine of the earlier runs was replaced, so release 1.3's database was
built again from its commit's files. Its sign-off in the same folder passed
28 checks, with the record check's 21 items among them, and its 19 recorded
figures equal r30's to six digits. DRC and LVS failed at first, because
``make eco1-handoff`` builds the release's SPEF but not its GDS. After
``make handoff`` they passed in a run of their own (``--only drc,lvs``).
The checksums of the stage databases are kept below for the release run to
compare with.

==========================  ================================
File                        MD5
==========================  ================================
flow/ctb/floorplan.odb      3621dca6a3127fa4b5184f3f5a17fe42
flow/ctb/place.odb          ef8380137d9b29cb800b0e6e34844f3d
flow/ctb/cts.odb            908eee59fb604c76c89bf6759afb7fad
flow/ctb/route.odb          20c3998a15391f2e37973cf0241057b3
flow/ctb/finish.odb         dadbbe71bfa90ca588a34dcd898549cf
eco1/synth/synth.v          5b76e5f12b5db8e3719f50622c576185
eco1/flow/unit/unit.tcl     ab4c25a4d2301cd56d2e4eee79a79485
eco1/flow/finish.odb        7657f4184eaa63dd872924274d9c0655
==========================  ================================

3. Before and after
===================

The table below sets the sign-off figures of release 1.3, rebuilt in this
run, against those of ECO 1. Idle power comes from the project's check,
run on each database.

=================================  =================  =================
Figure                             Release 1.3        ECO 1
=================================  =================  =================
Setup, func, slow                  0.287 ns           0.195 ns
Status read path                   0.287 ns (bit 10)  0.195 ns (bit 14)
Hold, func, slow / typical / fast  0.176 / 0.103 /    0.176 / 0.103 /
                                   0.050 ns           0.051 ns
Hold, shift, slow / fast           0.205 / 0.067 ns   0.205 / 0.067 ns
Power at full load, typical        21.091 mW          21.091 mW
Clock network power                10.321 mW          10.328 mW
Idle share of full load            17.4% (3.599 of    17.4% (3.601 of
                                   20.654 mW)         20.654 mW)
Cells, logic (size check)          32,290             32,456
Synthesized cells                  34,363             34,474
Wire length                        3,363,130 um       3,403,570 um
Static IR drop, VDD                0.374%             0.372%
=================================  =================  =================

The status read stays the block's worst setup path. Its new last stage is
the OR gate of bit 14 (``eco1_or_5``), after a sg13g2_buf_4 that the
release placed on the old multiplexer's output. The flow's own timing,
which is more pessimistic, gave 0.141 ns before and 0.048 ns after.

4. The stage against r34
========================

The stage as make built it here differs from r34's in a few counts. Run
r34 sized one cell and gave 0.147 ns on the status read in the flow's
timing, and this run sized none and gave 0.048 ns. The rest is close:
1,468 fill cells added against 1,471 and 448 nets routed again against
450. Every other count is equal (8 inverters, 171 unit cells, 10 OR gates,
9 fanout, 121 long-net and 3 slew buffers, 0 start cells moved). Run r34
took its unit cell list from a trial folder and not from ``make``, and that
list was not kept, so the cause was not found. The release run r36
repeated this run's stage byte for byte from a clean checkout
(runs/r36_release.rst).

5. Not run or not read
======================

The base sign-off was run without the release bars and without
``--record``, so its figures were only compared with ``runs/signoff.csv``.
The project's checks on the rebuilt release 1.3 database (``make -k
checks``) passed, with the same idle share as r30. The layout picture was read. Most new cells
form one group right of the centre of the middle band, at the status read
registers, and the rest are long-net buffers beside their drivers between
the queue bank macros.

.. figure:: r35_eco1.png

   ECO 1 after run r35: macros in blue, cell density in grey, clock gates
   in red, the ECO's cells (names eco1_*) in green.

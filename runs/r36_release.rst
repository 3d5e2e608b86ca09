=============================================================================
r36: release 1.4, release 1.3 with ECO 1, signed off
=============================================================================

Run r36 is ``make eco1`` of commit a694d12, from a clean clone with an empty
build folder and the lock in place, in one piece. The target builds release
1.3's database from its frozen RTL and scripts, applies the patches of
``eco/`` to a copy and synthesizes it, runs the ECO stage and the hand-off
rules on the ECO's database, and then runs ``signoff run
signoff/ctb_eco1.toml -j 8 --release`` beside the project's checks on that
database. It ended with exit 0 after 5,952 s (1 h 39 min).

1. Result
=========

The sign-off command gave SIGNOFF PASS for ctb_eco1 with the release bars
and 31 checks passed, and the project's checks passed. Lines of the log::

    PASS  frozen       6 of 6 items passed, 178 s
    PASS  slack        39 of 39 items passed, 480 s
    PASS  lvs          13 of 13 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  rtl          6 of 6 items passed, 1412 s
    PASS  mutants      2 of 2 items passed, 1630 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ctb_eco1: 31 passed; not applicable: rebuilt, levels, faults
    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    trunk-report: PASS (trees, levels, routing) table in build/eco1/checks/trunk_report.rst
    idle-power: PASS idle standard-cell power is 17.4% of full load, limit 18%
    liberty-check: PASS Every arc is within 0 to 0.050 ns of pessimism
    project checks: exit 0

The frozen table reported 0 changes in each of its six items (ports, pins,
pin order, outline, placement and clock tree of release 1.3). The goals are
given in the table below.

=================  =======  =====
Goal               Bar      r36
=================  =======  =====
cells_added        465      322
cells_moved        0        0
nets_rerouted      600      564
=================  =======  =====

2. Comparison with r35
======================

The files of r36 were compared with those of run r35, which built the same
stages from commit 18d2037 on the same machine. Every file that the two
commits' stages read is the same.

=========================  =======================================================
File                       r36 against r35
=========================  =======================================================
synth.v of both builds     equal
floorplan, pdn, place,     equal (every stage database of release 1.3)
cts, route, eco, finish
finish.def                 equal
ctb_slow.spef,             equal but the date line of the header
ctb_fast.spef
ECO unit cell list         equal
ECO eco1_round1.odb,       equal
finish.odb, finish.def
ECO handoff/ctb.v          equal
ECO trunk report           equal (every line)
Sign-off figures           equal (113 of 114; the RTL simulation time differs)
=========================  =======================================================

The figures of release 1.4 are therefore those of r35, whose record gives
them before and after the change (runs/r35_eco1.rst, section 3). The main
ones are given again below.

=================================  =================  =================
Figure                             Release 1.3        Release 1.4
=================================  =================  =================
Setup, func, slow (status read)    0.287 ns           0.195 ns
Hold, func, slow / typical / fast  0.176 / 0.103 /    0.176 / 0.103 /
                                   0.050 ns           0.051 ns
Hold, shift, slow / fast           0.205 / 0.067 ns   0.205 / 0.067 ns
Power at full load, typical        21.091 mW          21.091 mW
Idle share of full load            17.4%              17.4%
=================================  =================  =================

The layout picture of r35 (``runs/r35_eco1.png``) is the picture of this
database too, since the databases are equal.

3. Not run
==========

``make eco1`` does not run the sign-off of release 1.3 itself. Run r35 ran
it on the same database. The queue simulation at 4 to 8 streams and the
Murphi models were not run on the patched copy. ``make eco1`` builds the
release's SPEF but not its GDS or other views, so ``make handoff`` must be
run before the release's own DRC and LVS.

=============================================================================
r29: first release run of 659b826, stopped by the sign-off command's options
=============================================================================

Run r29 is ``make signoff`` on a fresh clone of commit 659b826 (RTL 864b144)
with an empty build folder, in a folder beside the project where the sign-off
command's lock check applies, at eight threads, in one piece. It ran for
6,922 s. Every flow stage, the hand-off views and all five project checks
with their failing cases passed. The sign-off command then stopped before
its first check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

1. Cause and fix
================

The target passed ``--record`` together with ``--release``. A release run
compares its figures with ``runs/signoff.csv`` and may not write them.
Commit 3cae858 drops ``--record`` from the target, and run r30 repeats the
release run on that commit. The lines of the Makefile that changed are not
read by any stage.

2. Repeatability against r28
============================

The flow stages of 659b826 are those of r28 (commit f403979). The files of
the two runs were compared byte for byte, as listed below.

=========================  =======================================================
File                       r29 against r28
=========================  =======================================================
synth.v                    equal
floorplan, pdn, place,     equal (every stage database)
cts, route, eco, finish
finish.def, handoff/ctb.v  equal
Stage logs                 equal, apart from lines of run time and memory
finish.spef, ctb_*.spef    equal but the date line of the header
handoff/ctb.gds            equal but the time stamps of its library and cell
                           records (468 BGNLIB and BGNSTR records)
Trunk report               equal (every line of build/checks/trunk_report.rst)
=========================  =======================================================

The project checks gave the figures of r28: idle power 17.4% of full load,
scan shift through 8 chains of 8,929 flip-flops, the four-state check, and
the trunk report with every limit met. The Liberty view check, new in this
commit, passed with every arc of the three corners 0.002 ns pessimistic, and
its failing case with one arc made optimistic failed as it must.

3. Not checked
==============

The sign-off command ran no check, so this run gives no sign-off figure.

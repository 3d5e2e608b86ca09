=============================================================================
r37: release 1.5, a new layout from the mended RTL, signed off
=============================================================================

Run r37 builds release 1.5 with ``make handoff`` in the project's folder and
runs ``signoff run signoff/ctb.toml -j 8 --record`` on its database beside
``make -k checks checks-cases checks-view-cases``. The RTL contains ECO 1's
queue bits of STATUS and mends the three faults of design review, section 7
(R5-1 to R5-4), and the functional SDC takes the PCS edge at the fast and
typical corners from the 11 PCS port flip-flops (R5-5).

1. Builds
=========

The database was built four times before it was signed off. Each stop is
given below with its cause.

=======  ========  =================================================================
Commit   Stopped   Cause and fix
=======  ========  =================================================================
15ea96d  route     Stopped by hand. A test of the new SDC procedure on the clock
                   tree stage's database failed with ``invalid command name
                   "all_fanin"``, which OpenSTA does not have. 153fab0 uses
                   get_fanin and get_fanout.
153fab0  eco       Stopped by hand. The review of the change found that an express
                   word taken at the edge of a stream pick after an underrun still
                   lost to the pick (R5-4). e526450 passes the aborted frame's last
                   word as it enters the macro.
e526450  handoff   ``pcs_port_edge: 1 PCS port flops found, 11 expected`` in the
                   typical readback of the block's own Liberty model, where the
                   port flip-flops sit inside one cell. 4c08f6b takes the mean
                   arrival there, as before, since the port figures of the
                   readback do not depend on the edge.
4c08f6b  handoff   Complete. This is release 1.5.
=======  ========  =================================================================

The builds of e526450 and 4c08f6b differ only in the readback branch of the
SDC, which no stage executes. Their synthesis netlist and floorplan, power
grid and placement databases are equal byte for byte. The clock stage placed
the same cells at the same sites, but clkbuf_tree_783 with orientation N in
the first build and FN in the second (the only line that differs between the
DEF files of the two clock tree databases), and every database after it
differs. Other jobs ran on the machine during both builds. The cause was not
found. The sign-off timing of the first build's final database
(``--only slack,clocks,corners,electrical,sdc,constrained,exceptions``) gave
setup 0.256 ns and hold 0.056 ns, against 0.194 and 0.053 ns for the second.

2. Sign-off
===========

Lines of the sign-off command's summary::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  slack        39 of 39 items passed, 505 s
    PASS  lvs          13 of 13 items passed, 678 s
    PASS  bench        17 of 17 items passed, 1468 s
    PASS  clocks       22 of 22 items passed, 1550 s
    PASS  gatesim      24 of 24 items passed, 1767 s
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  drc          3 of 3 items passed, 3350 s
    figures: ... synth_cells=34805 ... power_mw=20.153 period_ns=8
             setup_slack_ns=0.19388 hold_slack_ns=0.05315 ...
    SIGNOFF PASS ctb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed beside it::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 9034 flops, 1571 shift cycles
    trunk-report: PASS (trees, levels, routing) table in build/checks/trunk_report.rst
    idle-power: PASS idle standard-cell power is 17.5% of full load, limit 18%
    liberty-check: PASS Every arc is within 0 to 0.050 ns of pessimism
    checks exit 0

The run wrote the ctb rows of runs/signoff.csv (commit 512caf6). The mutant
survivors are 0, 11, 95 and 99, the four of W-10 under the numbers of this
draw.

3. Before and after
===================

The main figures of release 1.4 and release 1.5 are compared below.

=====================================  ==================  ==================
Figure                                 Release 1.4 (r36)   Release 1.5 (r37)
=====================================  ==================  ==================
Setup slack, func, slow                0.195 ns            0.194 ns
Hold slack, worst corner               0.051 ns            0.053 ns
Power at full load, typical            21.091 mW           20.153 mW
Idle standard-cell power               17.4%               17.5%
Synthesized cells                      34,474              34,805
Scan flip-flops                        8,929               9,034
clk_mac insertion, slow                2.147 to 2.660 ns   2.118 to 2.641 ns
clk_mac skew, slow                     0.513 ns            0.523 ns
PCS port flip-flops after the pin      2.314 to 2.365 ns   2.257 to 2.259 ns
PCS edge, fast, in sign-off            mean of 6,124       mean of the 11
                                       sinks               port flip-flops
=====================================  ==================  ==================

The ECO 1 bits add no flip-flop. The 105 more scan flip-flops are mostly
those that carry the line's format and header length, in the descriptor
FIFO's eight entries and the registers from the map stage to the
packetizer.

4. Not checked
==============

- The static IR drop fell from 0.372% (r36) to 0.085% of VDD on the same
  grid and feed points. The cause was not looked into.
- The view sessions set the fast PCS edge at 0.949 ns, 21 ps before
  sign-off's 0.970 ns and the trunk report's mean of the 11 flip-flops
  (0.968 ns). The cause was not traced.
- The queue simulation at 4 to 8 streams (``make sweep``, pass at every
  count) and the Murphi models ran outside this run, on the release's RTL.
- The bench case of CE-2 (an express word in the cycle of a pick after an
  underrun) is not in the bench. The pipeline model covers it.

=============================================================================
r43: release 1.6, the release run, signed off
=============================================================================

Run r43 is ``make signoff`` of commit aa9a784 in the project's folder, on
the database of run r42, with the lock in place. The target's stages were
all up to date by their content stamps, so make rebuilt nothing but the
power feed list, whose content did not change, and ran ``signoff run
signoff/ctb.toml -j 8 --release`` beside the project's checks. It ended with
exit 0 after 26 minutes 31 s.

1. Result
=========

The sign-off command gave SIGNOFF PASS for ctb with the release bars and 30
checks passed, and the project's checks passed. Lines of the log::

    PASS  antenna      1 of 1 items passed, 439 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  slack        39 of 39 items passed, 1305 s
    PASS  mutants      2 of 2 items passed, 1583 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 9034 flops, 1571 shift cycles
    trunk-report: PASS (trees, levels, routing) table in build/checks/trunk_report.rst
    idle-power: PASS idle standard-cell power is 17.6% of full load, limit 18%
    liberty-check: PASS Every arc is within 0 to 0.050 ns of pessimism
    gds-antenna: PASS no gate over an antenna limit in build/flow/ctb/handoff/ctb.gds
    project checks: exit 0

Every figure of the command's report equals r42's but the RTL simulation
time. The pending list held the tool row of the antenna check on the GDS,
which the command does not read.

The worst slack of each kind is given below from the command's report.

=========================  ===========================================  =========
Item                       Path                                         Slack
=========================  ===========================================  =========
Setup, func, slow          u_packetizer pairs[0]_reg to an output       0.235 ns
                           entry_data register
Hold, func, fast           command FIFO entry to another entry's SCD    0.065 ns
Hold, shift, fast          the same path                                0.065 ns
Output hold, func, fast    pcs_txd[1]_reg to pcs_txd[1]                 0.113 ns
Output setup, func, slow   pcs_tx_en_reg to pcs_tx_en                   1.807 ns
Clock slew, typical        u_express_ingress/avail[3]_reg/CLK           62 ps
=========================  ===========================================  =========

2. Not checked
==============

- The database was not rebuilt from a clean checkout in this run, and its
  clock tree and route databases come from runs r39 and r40.
- The DRC ran 590 of the kit's rules here and 862 in run r42, on the same
  GDS. The reason for the difference was not looked into. Density was not
  checked, and the SRAM macros are black boxes in DRC and LVS.
- The antenna check on the GDS stands in for the part of the antenna rules
  that sign-off's check cannot see, and is listed under the tool row of the
  pending list.

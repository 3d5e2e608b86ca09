=============================================================================
r38: release 1.5, the release run, signed off
=============================================================================

Run r38 is ``make signoff`` of commit 512caf6 in the project's folder, on the
database of run r37, with the lock in place. The target's stages were all
up to date by their content stamps, so make rebuilt nothing but the power
feed list, and ran ``signoff run signoff/ctb.toml -j 8 --release`` beside the
project's checks. It ended with exit 0 after about 40 minutes.

1. Result
=========

The sign-off command gave SIGNOFF PASS for ctb with the release bars and 30
checks passed, and the project's checks passed. Lines of the log::

    PASS  slack        39 of 39 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 1470 s
    PASS  gatesim      24 of 24 items passed, 1742 s
    PASS  mutants      2 of 2 items passed, 1834 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 9034 flops, 1571 shift cycles
    trunk-report: PASS (trees, levels, routing) table in build/checks/trunk_report.rst
    idle-power: PASS idle standard-cell power is 17.5% of full load, limit 18%
    liberty-check: PASS Every arc is within 0 to 0.050 ns of pessimism
    project checks: exit 0

The worst slack of each kind is given below from the command's report.

=========================  ===========================================  =========
Item                       Path                                         Slack
=========================  ===========================================  =========
Setup, func, slow          exp_tvalid to a clock gate's GATE pin        0.194 ns
Hold, func, fast           bank 3 ram_write_reg to the macro's A_REN    0.053 ns
Hold, shift, fast          line buffer capture_reg to a packetizer SCD  0.066 ns
Output hold, func, fast    pcs_txd[1]_reg to pcs_txd[1]                 0.112 ns
Output setup, func, slow   pcs_tx_en_reg to pcs_tx_en                   1.796 ns
Clock slew, typical        u_express_ingress/at_start_reg/CLK           61.8 ps
=========================  ===========================================  =========

The output hold of the byte lane at the fast corner is taken against the
11 PCS port flip-flops' mean arrival (R5-5). Against r37's recorded figures
the record check passed with every figure equal.

2. Not checked
==============

- The database was not rebuilt from a clean checkout in this run. CI's
  clean clone of the same commit gave the same synthesis netlist and placed
  database byte for byte, and run r37 saw the clock stage differ between
  two builds (runs/r37_signoff.rst).
- The DRC ran 590 of the kit's rules without density, and the SRAM macros
  are black boxes in DRC and LVS.

=============================================================================
r30: release run of release 1.3
=============================================================================

Run r30 is ``make signoff`` on a fresh clone of commit 3cae858 (RTL 864b144)
with an empty build folder, in a folder beside the project where the sign-off
command's lock check applies, at eight threads, in one piece, with the
sign-off command's release bars (``--release``). The whole target took
8,902 s. The sign-off command took about 2,100 s of it, with the kit's
extra DRC rules left out, as the release bars do above 10,000 cells.

.. image:: r30_signoff.png

1. Change
=========

The stages up to the final database are those of r28 (release 1.2, commit
f403979). Commit 3cae858 writes the hand-off Liberty as an early and a late
view per corner, each arc moved to the routed database's derated figure plus
2 ps, adds the Liberty view check and its failing case to the project's
checks, and runs the sign-off command with ``--release`` and without
``--record`` (run r29 stopped on the two together, runs/r29_signoff.rst).

2. Sign-off
===========

Lines of the sign-off command's summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 786 s
    PASS  lvs          13 of 13 items passed, 1395 s
    PASS  clocks       22 of 22 items passed, 1837 s
    PASS  drc          3 of 3 items passed, 2019 s
    PASS  mutants      2 of 2 items passed, 2104 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Comparison with r28
======================

The files of r30 and r28 were compared byte for byte, as listed below.

=========================  =======================================================
File                       r30 against r28
=========================  =======================================================
synth.v                    equal
floorplan, pdn, place,     equal (every stage database)
cts, route, eco, finish
finish.def, handoff/ctb.v  equal
Stage logs                 equal, apart from lines of run time and memory, so
                           the clock and eco stages' own lines are the same
finish.spef, ctb_*.spef    equal but the date line of the header
handoff/ctb.gds            equal but the time stamps of its library and cell
                           records
Trunk report               equal (every line)
Sign-off figures           equal (108 of 109; the RTL simulation time differs)
=========================  =======================================================

The layout picture equals r28's. Nothing differs, so no difference needs a
cause.

4. Timing
=========

The worst setup paths (func, slow) and the worst hold path of each mode and
corner, with the PCS byte lane's worst input and output slack, are taken
from the sign-off command's endpoint tables (``timing/MODE/CORNER/sta.tsv``)
in ns::

    == func fast_1p32V_m40C
      setup 0.7309 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      hold  0.0501 u_command_fifo/read_pointer[3]_reg/Q -> u_packetizer/u_template/u_macro/A_DIN[3]
      PCS setup 0.7309 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS hold 0.2119 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS output setup 3.5427 u_preemption_merge/pcs_tx_en_reg/Q -> pcs_tx_en
      PCS output hold 0.1000 u_preemption_merge/pcs_txd[1]_reg/Q -> pcs_txd[1]
    == func slow_1p08V_125C
      setup 0.2868 u_status_port/reg_rd_addr[3]_reg/Q -> u_status_port/sts_rdata[10]_reg/D
      setup 0.3407 u_status_port/reg_rd_addr[2]_reg/Q -> u_status_port/sts_rdata[15]_reg/D
      setup 0.3794 u_clock_control/credit_gap[1]_reg/Q -> u_stream_shaper/g_stream[0].u_credit/credit[17]_reg/D
      setup 0.3805 u_preemption_merge/u_prefetch/fetch_issued[8]_reg/Q -> u_frame_queue/g_stream[1].g_used.u_stream/region_full_reg/D
      setup 0.3848 u_clock_control/credit_gap[1]_reg/Q -> u_stream_shaper/g_stream[0].u_credit/credit[16]_reg/D
      hold  0.1764 u_line_buffer/ram_write_data[13]_reg/Q -> u_line_buffer/u_sram_1/u_macro/A_DIN[13]
      PCS setup 1.2587 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS hold 0.8117 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS output setup 1.5811 u_preemption_merge/pcs_tx_en_reg/Q -> pcs_tx_en
      PCS output hold 0.2487 u_preemption_merge/pcs_txd[1]_reg/Q -> pcs_txd[1]
    == func typ_1p20V_25C
      setup 0.9185 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      hold  0.1033 u_line_buffer/ram_write_data[13]_reg/Q -> u_line_buffer/u_sram_1/u_macro/A_DIN[13]
      PCS setup 0.9185 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS hold 0.4218 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS output setup 2.8359 u_preemption_merge/pcs_tx_en_reg/Q -> pcs_tx_en
      PCS output hold 0.1628 u_preemption_merge/pcs_txd[1]_reg/Q -> pcs_txd[1]
    == shift fast_1p32V_m40C
      setup 17.8092 scan_lockup_4_0/Q -> u_preemption_merge/u_prefetch/words[229]_reg/SCD
      hold  0.0666 u_command_fifo/entries[11][57]_reg/Q -> u_command_fifo/entries[3][57]_reg/SCD
      PCS setup 28.3040 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS hold 0.1611 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS output setup 28.4496 u_preemption_merge/pcs_tx_en_reg/Q -> pcs_tx_en
      PCS output hold 0.1508 u_preemption_merge/pcs_txd[1]_reg/Q -> pcs_txd[1]
    == shift slow_1p08V_125C
      setup 16.5239 scan_lockup_4_0/Q -> u_preemption_merge/u_prefetch/words[229]_reg/SCD
      hold  0.2048 u_command_fifo/entries[15][28]_reg/Q -> u_command_fifo/entries[1][6]_reg/SCD
      PCS setup 27.4097 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS hold 0.6638 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS output setup 27.9102 u_preemption_merge/pcs_tx_en_reg/Q -> pcs_tx_en
      PCS output hold 0.3967 u_preemption_merge/pcs_txd[1]_reg/Q -> pcs_txd[1]
    == shift typ_1p20V_25C
      setup 17.3268 scan_lockup_4_0/Q -> u_preemption_merge/u_prefetch/words[229]_reg/SCD
      hold  0.1252 u_command_fifo/entries[15][28]_reg/Q -> u_command_fifo/entries[1][6]_reg/SCD
      PCS setup 27.9783 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS hold 0.3465 pcs_tx_hold -> u_preemption_merge/hold_reg/D
      PCS output setup 28.2561 u_preemption_merge/pcs_tx_en_reg/Q -> pcs_tx_en
      PCS output hold 0.2381 u_preemption_merge/pcs_txd[1]_reg/Q -> pcs_txd[1]

Setup slack is 0.287 ns (func, slow) and hold slack 0.050 ns at worst
(func, fast), as in r28. The byte lane has no timing exception.

5. Project checks
=================

The project's checks passed, each on r30's database::

    four-state: PASS 400 cycles after reset, no unknown control output
    scan-shift: PASS 8 chains, 8929 flops, 1482 shift cycles
    trunk-report: PASS (trees, levels, routing) table in build/checks/trunk_report.rst
    idle-power: PASS idle standard-cell power is 17.4% of full load, limit 18%
    liberty-check: PASS Every arc is within 0 to 0.050 ns of pessimism; see build/flow/ctb/reports/liberty_check.rpt
    liberty-check: slow pcs_tx_hold hold clk_mac rise: optimistic by 0.0980 ns

Each failing case failed as it must, the Liberty view's case with
``liberty-check: slow pcs_tx_hold hold clk_mac rise: optimistic by 0.0980
ns``. The whole trunk report is ``runs/r30_trunk_report.rst``.

6. Not checked
==============

The sign-off command left out the kit's extra DRC rules, which a release of
over 10,000 cells does not run, and did not check density. Its figures were
compared with runs/signoff.csv (r28's) by its record check and not written
again, since a release run may not write them.

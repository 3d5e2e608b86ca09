=============================================================================
r24: fifth clock attempt, leaner always-on trees, sign-off fails
=============================================================================

Run r24 is ``make signoff`` on a fresh clone of commit 2b0673b (clock stage
of commit 677bbfd, RTL 864b144) with an empty build folder, at eight threads,
in one piece. The stage is r23's, with the always-on trees built on leaves of
300 um and no span limit above them, and pcs_tx_hold's pads rounded up to a
whole pad delay. It aimed to keep r23's trunk figures with fewer always-on
buffers, for idle power.

1. Results
==========

Routing and the eco stage were clean, and the sign-off command failed two of
its checks. Its own lines::

    FAIL  slack        36 of 39 items passed, 580 s
        fail hold/func/slow_1p08V_125C: -0.058591 ns (at least 0),
        u_frame_queue/g_bank[3].u_bank/ram_address[4]_reg/Q to
        u_frame_queue/g_bank[3].u_bank/u_ram/u_macro/A_ADDR[4];
        2 of 18252 endpoints miss, by 0.1025 ns in all
    FAIL  clocks       21 of 22 items passed, 1830 s
        fail port_skew/func/slow_1p08V_125C/clk_mac: 0.62919 ns (at most 0.5),
        u_express_ingress/in_frame_reg/CLK at 1.794, mean 2.423;
        26 of 221 port registers over

The hold miss shows at the typical and fast corners too (-0.036 and -0.028
ns). Every other check passed: bench, gate-level bench, coverage, mutants
(the four survivors of W-10), equivalence, crossings, electrical, antenna,
routing, power, IR, LVS and DRC.

The clock stage's log, on the placement estimate::

    clk_mac: trees end between 1.530 and 2.509 ns before balancing, target 2.509 ns
    u_preemption_merge/hold_reg: 0.368 ns ahead of the output port flops

2. Cause
========

The always-on trees without a span limit above their leaves reach the
express ingress port registers with fewer, longer levels, and these ended at
1.794 ns against a mean of 2.423 ns over clk_mac's port registers. The stage
does not pad inside the always-on trees, to save idle power, so nothing
brought them up to the others. In r23 the same registers stayed within the
0.5 ns port skew limit. The hold miss at bank 3's address pin follows from a
later bank clock against its address register in this tree, which the eco
stage's hold repair left at -0.059 ns.

3. Outcome
==========

The attempt is not kept. The head of the repository carries release 1.1's
clock stage again, and release 1.1 (run r22) remains the last run that passed
the sign-off command. The trunk report, idle power and the project's other
checks were still running when this record was written and were not read, so
the run's trunk and idle figures are not given. DRC did not check density.

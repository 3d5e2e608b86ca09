=============================================================================
r23: the clock stage's own trees, trunk closer, idle power over its limit
=============================================================================

Run r23 is ``make signoff`` on a fresh clone of commit 16be9d5 with an empty
build folder, at eight threads, in one piece. It carries the eco stage of
r22 and the fourth attempt at the clock tree targets (W-9). The whole target
took 5,593 s. It was run beside r22, so that the attempt would be judged on
a full run.

1. Change
=========

The trunk report of r19 to r22 traced the misses to two causes, read from
r19's databases at every clock pin:

- The clock stage estimated clock nets with Metal5's figures (0.086 fF/um,
  0.68 ohm/um), while extraction at the slow corner gave 0.161 fF/um inside
  the trees and 0.174 fF/um on the leaves. Each level of a local tree read
  50 to 100% early, and the trees were balanced on the wrong figures.
- OpenROAD's tree builder branched in two at every level. The deepest
  registers sat 8 buffers below their gate, and a synthesis clock gate left
  beside its enable logic clocked bank 3's write buffer 260 um away, with
  two crossings of bank 2 in its tree.

Commit 16be9d5 estimated clock nets with 0.167 fF/um and 1.2 ohm/um, which
predicted r19's extracted latencies with a standard deviation of 0.11 ns
(0.17 ns before), aimed at 2.40 ns directly, moved every synthesis clock
gate to the centre of its registers with a buffer beside it, and built the
local trees itself by halving: 7 sinks to a leaf, 8 buffers to a level, and
spans of 150 um a leaf and 300 um a level. Trials of the stage on r20's
placement, one of them routed and extracted, were used to choose the spans
and the buffer.

2. Results
==========

The sign-off command passed every check in both modes::

    SIGNOFF PASS ctb: 28 passed

Setup slack was 0.276 ns and hold slack 0.003 ns, clock pin slew 46.7 ps,
IR drop 0.43%, sign-off power 22.18 mW, and the cell area 1,017,301 um2
(54.9%). The eco stage inserted 104 hold buffers, against 295 in r22.

The project's checks gave the lines below::

    func slow: clk_csi skew 0.691 ns, limit 0.6
    func slow: clk_mac skew 0.690 ns, limit 0.6
    func slow: clk_rx insertion 2.809 ns, limit 2.7
    func slow: pcs_tx_hold flop u_preemption_merge/hold_reg/CLK at 2.179 ns, window 2.2 to 2.6
    routing: clk_rx differs from the routed database: rule clock_trunk to none
    trunk-report: FAIL 8 limits missed
    full     cells 21.7471 mW
    idle     cells  4.0940 mW
    idle-power: FAIL idle standard-cell power is 18.8% of full load, limit 18%

The table below compares the trunk with r22, the same flow with the old
clock stage.

=========================================  ===============  ===============
Figure (func, slow)                        r22              r23
=========================================  ===============  ===============
clk_mac insertion, skew                    3.273, 0.880 ns  2.689, 0.690 ns
clk_mac sinks                              2.394 to 3.273   2.000 to 2.689
clk_csi insertion, skew                    2.388, 0.648 ns  2.473, 0.691 ns
clk_rx insertion, skew                     2.392, 0.675 ns  2.809, 0.447 ns
PCS output flip-flops                      2.585 to 2.604   2.224 to 2.232
pcs_tx_hold register                       2.709 ns         2.179 ns
Gate enable slack, setup and hold          4.491, 0.501 ns  4.347, 0.261 ns
Pads ahead of and inside trees             63, 541          62, 833
Limits missed                              12               8
Idle share                                 16.9%            18.8%
=========================================  ===============  ===============

clk_mac now meets its insertion limit, and the PCS output flip-flops sit in
their window. clk_mac's skew is set by its always-on sinks, which the stage
does not pad inside, from 2.000 ns, against 2.689 ns in the queue region.
clk_rx's receiver tree went from 1.97 to 2.56 ns in the mean, and its
latest sink sits below a chain of buffers that each drive one buffer,
which the span limits leave.
pcs_tx_hold's register took one pad for 0.187 ns and ended 0.05 ns under the
output flip-flops.

3. Idle power
=============

The always-on trees run in blanking, and the span limits gave them more
buffers. The check's clock table, against r22::

    clk_mac always-on  buffer  283 cells 1.031 mW  ->  319 cells 1.381 mW
    clk_csi always-on  buffer   64 cells 0.161 mW  ->   57 cells 0.221 mW
    clk_rx always-on   pad       8 cells 0.046 mW  ->   15 cells 0.087 mW
    all clock trees             2.102 mW          ->  2.543 mW

The 0.44 mW added in blanking takes the share from 16.9% to 18.8%. Trials of
the stage on r20's placement, estimated and not routed, showed that the
usual remedies trade one limit for the other: always-on trees without span
limits have 80 buffers fewer (an estimated 0.5 mW) but spread to an
estimated 0.81 ns of skew, and padding their early branches to within 0.15
to 0.25 ns of the latest costs 28 to 55 pads more.

4. Outcome
==========

Idle power is a met target of the release, so the attempt does not replace
it. Commit a93d1ad put release 1.1's clock stage back, and commit 677bbfd
then took r23's stage up again with wider leaves and no level span in the
always-on trees (53 always-on buffers against 109 on the estimate of r20's
placement) and pcs_tx_hold's pads rounded up. The trunk report stays in
signoff/pending with r22's figures and this attempt's. Run r24 tried
that stage (runs/r24_signoff.rst).

DRC did not check density. The trunk figures of the trials are estimates
and were not run through sign-off.

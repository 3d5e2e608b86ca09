=============================================================================
Stream shaper
=============================================================================

stream_shaper keeps one credit per stream and offers the lowest-numbered
eligible stream to the preemption merge. The credit rules and the pick order
are those of section 5.3 of the interface specification. The credit registers
run on clk_credit, the pick register on clk_egress, which the shaper shares
with the merge, and the gap steps on clk_mac behind a synthesis clock gate.
All are reset by mac_rst_n. The egress clock stops whenever nothing is queued
or in progress, also while credits are below zero, and the credit gate then
passes only the edges that a credit needs (section 4). At every edge that
reaches them, the credit registers catch up with the edges that did not, so
every credit equals the credit table whenever it is read.

1. Ports
========

The ports are listed below. idle_slope comes from the IDLE_SLOPE registers,
frame_ready from the frame queue, credit_gap and credit_gap_next from the
clock control and the others from the merge.

===============  ====  ==============  ==========================================
Port             Dir   Width           Function
===============  ====  ==============  ==========================================
clk_mac          in    1               Clock of the gap steps
clk_credit       in    1               Gated credit clock
clk_egress       in    1               Gated egress clock
mac_rst_n        in    1               clk_mac domain reset
frame_ready      in    1 per stream    A committed frame is waiting
idle_slope       in    10 per stream   IDLE_SLOPE in 1/1024 of the line rate
credit_gap       in    4               clk_mac edges closed to clk_credit since
                                       its last edge, held at 15
credit_gap_next  in    4               Value of credit_gap after the next edge
credit_wake      in    1               The edge after next reaches the credits
tx_valid         in    1               A byte of a stream frame goes out
tx_stream        in    3               Stream of that byte
active_valid     in    1               A stream frame is started and not finished
active_stream    in    3               Stream of that frame
pick_ready       in    1               The merge can take a pick
pick_valid       out   1               pick_stream is offered
pick_stream      out   3               Lowest-numbered eligible stream
busy             out   1               A frame is ready, keeps the egress clock
                                       running
recovering       out   1               A credit is below zero with a non-zero
                                       IDLE_SLOPE
===============  ====  ==============  ==========================================

2. Credit
=========

The conditions of the credit table are taken from the inputs as follows.

================================================  ============================
Condition of the credit table                     Inputs, for stream s
================================================  ============================
A byte of the stream's frame is sent              tx_valid and tx_stream = s
A frame of the stream is queued or in progress    frame_ready[s], or
                                                  active_valid and
                                                  active_stream = s
================================================  ============================

The merge raises tx_valid for every byte that the credit table counts as the
stream's, preamble and FCS or mCRC included. A preempted frame stays active,
so its stream counts as queued while express frames go out.

The credit is a 24-bit two's complement register on clk_credit, reset to
zero. Let m = credit_gap + 1 be the number of clk_mac edges since the credit
register was last clocked, the current edge included (m = 1 while the credit
clock runs). The m - 1 earlier edges are always idle for every stream,
because the credit gate passes every edge at which a frame is ready, in
progress or sent (section 4). A stream is queued or sends only at an edge
with m = 1, because the credit gate also passes the edge before a frame
becomes ready (section 4) and the merge runs while a frame is in progress.
The register takes the value below, where s is IDLE_SLOPE and sum is the
saturated sum of the credit and the change.

========================================  ==========  =====================
Case at the edge                          Change      Next credit
========================================  ==========  =====================
A byte of the stream's frame is sent      s - 1024    sum
Queued or in progress (m = 1)             s           sum
Otherwise                                 s x m       lesser of sum and 0
========================================  ==========  =====================

The last row covers both idle cases of the credit table. A negative credit
recovers by s per edge and stops at zero, and a positive credit is set to
zero at the first idle edge, so that after m idle edges it reads the lesser
of credit + s x m and zero.

The product s x m is not formed in the update. It is held for each stream
in a 14-bit register on clk_mac (gap_step), which loads only at the edge
ahead of a credit edge that ends a gap, that is with credit_wake high and
credit_gap_next not zero. It then takes IDLE_SLOPE x (credit_gap_next + 1),
a multiply by 2 to 16 of registered values in the cycle before. At the
credit edge that follows m - 1 closed edges (m of 2 to 16) it therefore
holds s x m. IDLE_SLOPE changes only at credit edges, and the edge at which
the register loads is a closed one, so the load takes the slope that applies
to the skipped edges. At an edge without a gap (m = 1) the update takes s
itself, or s - 1024 when sending, and the register is not used. The largest
step is 1,023 x 16 = 16,368. The register loads at most once for each credit
edge, so in blanking its synthesis clock gate passes one edge in 16 while a
credit recovers and none once every credit is settled.

The change is thus s or s - 1024 without a gap and gap_step after one, a
two-way select of registered values. The sum is formed by carry select. The
low 14 bits of the credit and the change are added, and the upper 10 bits
of the credit then only step by -1, 0 or +1. Only the upper steps can
overflow, from the largest or the smallest upper value, and the credit then
saturates at 8,388,607 or -8,388,608. The update is the add of the old
design, 4 bits wider, with a select ahead of it.

2.1 Credit bound
----------------

A stream is picked only with a credit of zero or more, and the credit falls
only while the stream sends. A stream frame carries at most 1,518 frame
bytes, the FCS and 8 bytes of preamble and delimiter. At the smallest
fragment size it can be preempted at most 24 times (60 bytes of mData per
fragment and 60 bytes left at each point), and each preemption adds an mCRC
and a continuation header of 8 bytes. One frame therefore counts at most
8 + 1,518 + 4 + 24 x 12 = 1,818 bytes, and the credit stays above -1,024 x
1,818 = -1,861,632, whatever IDLE_SLOPE is or does meanwhile. This is above
-2^21, so the lower saturation is never reached, and a credit needs at most
1,861,632 idle edges to recover at s = 1 (14.9 ms).

A gap count that covered the whole recovery would need 21 bits, and its
step a 31-bit register and a 31-bit add per stream. The count is held to
4 bits instead, and the credit gate passes a recovery edge after every 15
closed edges (section 4).

2.2 Gaps
--------

The table below follows one stream with s = 136 and a credit of -100,000
before the credit clock stops, nothing queued. Edge n is the n-th clk_mac
edge after the last edge that reached the credit register.

===========================================  =======  ========================
Case                                         m        Credit after the edge
===========================================  =======  ========================
Credit clock passes edge 1 (no gap)          1        -99,864
Gap of 1, edge 2 passes                      2        -99,728
Gap of 2, edge 3 passes                      3        -99,592
Gap of 15, recovery edge 16                  16       -97,824
Gap after k recovery edges, edge 16k + r     r        -100,000 + 136 (16k + r)
passes on a wake (r of 1 to 15)
Sum reaches zero at a recovery edge          16       0, and recovering falls
Commit word taken, edge after it passes      1 to 16  0
Frame ready after that edge, next edge       1        136
===========================================  =======  ========================

The credit never has to recover across more than 16 edges at once, so the
gap count never wraps while it matters, and the results above hold for
every gap length up to the bound of section 2.1.

With s = 0 a negative credit never recovers. recovering stays low for that
stream, credit_gap is held at 15, and the credit keeps its value, since s x m
is then zero. A credit is never positive when the credit clock stops,
because the last edge before a gap is always an idle edge, which leaves the
lesser of sum and 0.

3. Pick
=======

Stream s is eligible when frame_ready[s] is high in the current cycle and its
credit after the next edge is zero or more. Since frame_ready implies that
the stream is queued, the sign of the saturated sum decides. At every edge
the pick register takes the lowest-numbered eligible stream, and pick_valid
is high when any stream is eligible. The credit update and the pick thus
complete in one cycle, within the shaper budget of the specification,
Budgets. The pick register is clocked by clk_egress, so a pick is taken
only at edges that reach the merge.

A pick is taken at an edge at which pick_valid and pick_ready are both high.
pick_valid is low in the cycle after a take, so that a merge which keeps
pick_ready high never takes one offer twice. The taken frame still shows in
frame_ready up to the edge of the merge's rd_first for it, called f here. The
pick after edge f + 1 is the first that no longer counts that frame, so the
merge must not take another pick before edge f + 2.

4. Clock gates
==============

busy is high while any frame_ready is high, and the merge includes it in
egress_wake. It does not depend on the credits. The credit gate
(u_gate_credit) passes the edges listed below, each through the enable
flip-flop one cycle ahead as for every gate.

==============================================  ==========================================
Term of credit_wake                             Reason
==============================================  ==========================================
egress_wake                                     Every edge of clk_egress reaches the
                                                credits, so m = 1 while the merge runs
A word with wr_commit taken by the queue or     frame_ready rises only at the edge at
in a queue write buffer (commit_buffered        which such a word leaves its buffer, one
from the frame queue)                           edge or more after it was taken. That
                                                edge and the next reach the credits, so
                                                a ready frame never meets a gap
Command transfer open or command at the head    IDLE_SLOPE changes only at edges that
(configuration chapter, section 5.1)            reach the credits, so s x m always uses
                                                the slope of the skipped edges
recovering and credit_gap = 14                  The edge after next is the sixteenth
                                                since the last credit edge and recovers
                                                by s x 16
==============================================  ==========================================

credit_gap is an always-on 4-bit register in clock_control, reset to zero by
mac_rst_n. At every clk_mac edge it is cleared when the credit enable
flip-flop passes that edge, and otherwise counts up and holds at 15. While a
credit recovers the credit registers are therefore clocked once in 16
cycles, and once every credit is zero or its slope is zero they are not
clocked at all until the next frame or configuration command. clock_control
also gives credit_gap_next, the value that credit_gap takes at the next
edge, and credit_wake, the D input of the credit enable flip-flop. The two
decide when the gap steps load (section 2).

When a frame becomes ready after edge j with the egress clock stopped, the
commit word was taken at edge j - 1 or earlier, so edges j and j + 1 reach the
credits. Edge j applies the idle row over any gap, and edge j + 1 the queued
row with m = 1. The egress gate opens at edge j + 2, as before, and the first
pick is made at that edge. The credits follow the credit table, and the first
pick after a stop comes one cycle later than with a running clock (interface
specification, section 5.3). A testbench that models the credit cycle by cycle
must allow for the later pick only.

The pcs_tx_hold register is always on, so the lane holds correctly at the
first edge after the egress clock restarts.

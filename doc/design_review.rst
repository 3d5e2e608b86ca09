=============================================================================
Cadair-CTB design review
=============================================================================

The architecture plan was reviewed before design work, from the requirements
and the plan alone and apart from the plan's writing. Concrete cases were
worked through it, and only faults that could be shown were reported. A
second set of cases was later found by reading the plan against the
requirements. The plan was corrected, and each finding is owed a bench run or
a flow run. The run names below are the bench's ``+test=`` names and the flow
stages of the Makefile. Routed runs, their sign-off and the trunk report are
recorded in the runs table, and the README's table of targets gives the
latest results.

1. Findings of the first review
===============================

The table below lists the findings of the first review.

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
DR-1    serious   One read per 8 cycles from one bank; the      The bank gate's enable covers every edge from  bench ``bank``; trunk
                  gate passed only the access edge, so the      the address load to the data capture, and      report enable slack
                  address, macro and capture registers missed   while the write buffer holds a word
                  their edges and the last word never arrived
DR-2    serious   TX_HOLD of two or more cycles dropped a       The registered hold stalls every byte-rate     bench ``hold``
                  byte at each later stage boundary             stage together; the prefetch FIFO stops on
                                                                almost-full with room for words in flight
DR-3    serious   Regions of 2,048/STREAMS words overlapped     Region = 512 words / streams in the bank       ``make sweep`` at 4 to 8
                  at 5, 6 and 7 streams                                                                        streams
DR-4    serious   A gapped express source left the merge with   Underrun ends the frame with pcs_tx_er and an  bench ``underrun``
                  no byte; after rst_mac_n a source resumed     inverted FCS, discards to tlast, counts; the
                  mid-frame                                     in-frame rule after a reset
DR-5    serious   A template update split across one header     Template words of one frame are written as a   bench ``config``
                  read                                          group; the stream's read waits for the group
DR-6    serious   One stream blocked the others; oversize       Oversize lines dropped at the header; the      bench ``shaper``
                  lines deadlocked                              packetizer starts a line only with room or
                                                                when the frame holding it is on the wire
DR-7    serious   Gray pointers broke under a one-sided         Pointers and counters that cross are reset     bench ``reset_rx``,
                  reset; over-long config frames had nowhere    only with both sides; committed pointer by     ``reset_csi``, ``config``
                  to go                                         handshake; at most 8 commands per frame
DR-8    serious   The queue column did not fit the outline      20 um halos, channels of 120 um or more, a     ``make floorplan``, CI
                                                                spine of 420 um or more                        floorplan check
DR-9    serious   The macro read budget was 0.3 ns too          Capture registers at the macro pins, sharing   routed timing at the slow
                  generous                                      its leaf clock driver                          corner (run records)
DR-10   serious   A bank asked for 1.125 accesses a cycle       The write buffer's ready stalls the            bench ``bank``
                  overflowed its write buffer                   packetizer; reads keep priority
DR-11   serious   The fast-corner PCS input budget failed the   Maximum delays stand at every corner; only     signoff timing, both
                  locked 7.6 ns                                 the hold sides follow the corner               corners
DR-12   minor     Port outputs fell asynchronously on           Every domain's reset is asserted               bench ``reset_mac``
                  rst_mac_n                                     synchronously to its clock
DR-13   minor     An express word lost a race with a            A preemptable start is confirmed one cycle     bench ``express``
                  preemptable start                             after the pick
DR-14   minor     The presentation time was taken at the        Line-start event by toggle synchronizer;       bench ``workload``
                  line's end                                    ptp_time sampled then
DR-15   minor     Dense LSB-first packing did not match         Samples packed most significant bit first      bench ``csi``, reference
                  RFC 4175                                      for format 1                                   model
DR-16   minor     The unpacker's gate could miss the first      PPI input registers and one delay stage are    bench ``csi``
                  byte                                          always-on
======  ========  ============================================  =============================================  ==========================

2. Cases of the second review
=============================

The cases below were found by reading the plan and the requirements. Nothing
was run by their finders. Each was worked through the design as it stands.

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
R2-1    serious   The committed command pointer moves by        The committed pointer crosses as a held        bench ``config``,
                  several entries at a commit, so its Gray      binary value by request and acknowledge. The   ``reset_rx``
                  code changes several bits and clk_mac can     line buffer's read pointer counts pairs and
                  read an entry that was never committed        moves by one per cycle, also for skipped
                                                                lines
R2-2    serious   An asynchronous reset assertion changed the   Every domain's reset is asserted and released  bench ``reset_csi``,
                  inputs of logic that keeps running (the       on its own clock. rst_csi_n alone no longer    ``reset_rx``
                  packetizer's pointers under rst_csi_n, the    touches clk_mac logic, and the committed
                  committed pointer under rst_rx_n)             pointer's inputs change only at clk_rx edges
R2-3    serious   Express traffic stalled a waiting line's      The unpacker drops a line that finds no room   bench ``shaper``,
                  queue region, the line buffer overflowed      in the line buffer. The packetizer drops or    ``csi``
                  and one stream blocked the others             abandons its line when the line buffer holds
                                                                768 words, and counts it
R2-4    serious   At 80% load a stream lost lines because       A line without queue room waits in the line    bench ``shaper``
                  lower-numbered streams delayed its only       buffer until room appears or the line buffer
                  queued frame                                  reaches 768 words. The pick order is kept
R2-5    serious   The line-start time was sampled in a gated    The time is sampled in an always-on FIFO of 9  bench ``workload``
                  region and had no storage per line            entries, tagged and paired with the
                                                                descriptors
R2-6    serious   The express port accepted a word during       The ingress and exp_tready reset at the same   bench ``reset_mac``,
                  reset, and a complete frame was discarded     edge. An in-frame bit survives rst_mac_n       ``underrun``
                  after it                                      alone, so only a frame cut by the reset is
                                                                discarded
======  ========  ============================================  =============================================  ==========================

3. Weaknesses found since
=========================

The weaknesses below were found by the models, the bench, the flow runs or
by reasoning after the reviews. Each is listed with its state.

======  ============================================  =============================================  ==========================
Case    Found                                         State                                          Covered by
======  ============================================  =============================================  ==========================
W-1     Bench: with one stream starved of credit,     Fixed: the line buffer reports almost full at  bench ``shaper``
        short lines of another filled the 8-entry     nine lines held, counting the waiting line,
        descriptor FIFO below 768 words and were      and the packetizer drops only a line that
        lost (a hole in the fix of DR-6)              cannot start
W-2     Bench: lines behind a starved stream's        Fixed with IP-2: a waiting head line with      bench ``shaper`` (seen,
        waiting line stay in the line buffer through  another stream's line behind it is dropped     not checked); IP-2's
        blanking until the level is reached           and counted after WAIT_LIMIT (reset value      bench case
                                                      16,384 cycles)
W-3     Merge RTL: the mCRC byte order (which two     Open. The bench's monitor and the merge agree  bench ``preempt``
        of the four check bytes are inverted) rests   on the first two; IEEE 802.3 clause 99 itself
        on a public dissector, not on the standard    was not available here
W-4     Model: an express word taken while the        Stated as an exception in the merge chapter    bench ``underrun``
        ingress discards an underrun frame can lose
        to a pick in the same cycle
W-5     Flow r01: an enable multiplexer of 0.16 ns    Open. 0.49 ns of slack at placement against    routed timing, slow corner
        sits between the line buffer's read data and  the 0.45 ns budget
        its capture register
W-6     Placement: the status read missed by 2.59 ns  Fixed: sts_addr is registered at the port,     bench ``csi``
        against the 4.0 ns input budget               and the read takes two cycles
W-7     Power estimate: about 70% of the flip-flops   Fixed in synthesis: register banks of 8 or     ``make idle-power``
        were on ungated clocks, out of reach of the   more on one enable get their own clock gate.
        18% idle target                               The measured share is given under W-8
W-8     Idle power, run r04: 72.9% of full load       Architecture change made after the review of   ``make idle-power`` on
        (17.15 of 23.53 mW; r09: 70.5%). The egress   section 4: credits recover without the egress  the routed runs of the
        gate stays open while credits recover, and    clock, and 13 regional gates, six of them      changed design (r17, r19)
        the always-on part draws about 14 mW in       new, stop the control logic between events.
        blanking: status synchronizers, stream        Flops on ungated clocks fell from 3,542 to
        counters, control registers, their trees      966 on clk_mac, 805 to 194 on clk_csi and
        and the balancing pads                        1,404 to 15 on clk_rx (synthesis); about 13%
                                                      estimated. r17 measured 24.7%. The second
                                                      change (section 5) gave 16.8% on r19
W-9     Routed r04: clk_mac sinks 2.54 to 3.28 ns     Fixed at the seventh attempt, r28 (below).     trunk report,
                                                      r10 (drive buffers                             r28
        against 2.4 plus or minus 0.25. Extracted     held beside their gates): 2.43 to 3.35 ns.
        latency runs 0.17 to 0.31 ns over the clock   r11 (RTL of the idle-power change, leaf
        stage's estimate, and the latest region       drivers at their sinks): 2.49 to 3.70 ns. r14
        (packetizer) sets the balance for all. The    (outlying sinks on nearer leaves, pads at a
        regional gates' drive buffers ended up to     macro's clock pin): 2.40 to 3.61 ns, skew
        300 um from their gates                       1.21 ns. r17: 2.40 to 3.61 ns, skew 1.21 ns.
                                                      On r15 each level of a local tree was 50 to
                                                      100% slower extracted than in the clock
                                                      stage's estimate, so the deepest trees
                                                      (control: seven levels and a synthesis clock
                                                      gate below the drive buffer) end up to 1.1 ns
                                                      later than balanced. The eco stage holds the
                                                      trunk as routed (11 of 12 nets, clk_rx routed
                                                      again without its rule). r19, with no pads
                                                      inside the always-on trees: 2.40 to 3.35 ns,
                                                      skew 0.95 ns, clk_csi skew 0.69 ns. r22
                                                      (release 1.1): 2.39 to 3.27 ns, skew 0.88 ns.
                                                      Fourth attempt, r23: the stage's own local
                                                      trees, estimated with extracted wire figures,
                                                      gave 2.00 to 2.69 ns, skew 0.69 ns, but idle
                                                      power 18.8%, so it was not kept. Fifth,
                                                      r24: leaner always-on trees failed port
                                                      skew (0.63 ns) and a bank address hold,
                                                      and were not kept. Sixth, r25: always-on
                                                      taps split into registers and gates by
                                                      location, fixed balancing goals. clk_mac
                                                      2.08 to 2.67 ns, skew 0.58 ns, clk_csi
                                                      skew 0.57 ns, both met. Missed clk_rx skew
                                                      (0.63 ns), the PCS outputs (2.16 ns) and
                                                      idle power (18.3%), so not kept. r26 (delay
                                                      cells in pad chains) stopped in the eco
                                                      stage. Seventh, r27: r26's stage, exact
                                                      balance on clk_csi and clk_rx, PCS outputs
                                                      padded to clk_mac's target. Every limit met
                                                      but clk_mac skew (0.6001 ns), idle 17.4%,
                                                      one fanout pin over. r28 (commit f403979)
                                                      adds a leaf step to the eco stage and
                                                      splits the PCS pad: clk_mac 2.15 to 2.66
                                                      ns, skew 0.51 ns, every limit met, idle
                                                      17.4%, SIGNOFF PASS
W-10    Mutants on 1e265a2 and later: the credit      Open. None changes a port: the first only      ``signoff`` mutants;
        gate's wake stuck at 1, bit 14 of the         keeps the credit clock running and the gap     ``make idle-power``
        unpacker's payload count, and two write       steps loading, the second ends a packet one    sees the first as power;
        buffer commit terms survive the bench. On     or two cycles before its oversize drop ends    bench ``csi`` (16,385-byte
        864b144 the gap compare that loaded the       it anyway, and the last two shift only a       packet) and ``ip2``
        step is gone and 28 of 30 are caught          line's start, which the specification leaves   (WAIT_LIMIT bounds at 1,
                                                      free. The bench may not look inside the        4 and 16 units) were
                                                      design, so gate activity is judged by the      added; ip2's bounds catch
                                                      idle-power check alone                         the wait count's low bit
W-11    Run r15: the eco stage read the SDC before    Fixed: the stage reads the SDC again once the  sign-off slack, r16 and
        the routed SPEF, so the PCS budgets' mean     SPEF is in (commit 15f2c34)                    r17
        clock arrival, a number taken at the read,
        was 0.82 ns early. Hold repair put 2.2 ns of
        delay cells on the PCS outputs, which missed
        setup by 0.50 ns
W-12    Run r16: the SDC's typical corner took the    Fixed: the typical corner takes the PCS edge   sign-off slack, r17
        flow's PCS branch, with the PCS edge at 2.29  at the port flip-flops' mean arrival, as the
        ns against port flip-flops at 1.60 ns, and    fast corner does (commit bf9e866)
        output hold failed at typical by 0.536 ns
======  ============================================  =============================================  ==========================

4. Review of the idle-power change
==================================

The change that gates the control logic and lets credits recover without the
egress clock (specification, section 4) was reviewed before its RTL, from the
requirements and the changed plan alone and apart from the change's writing.
The cases below were worked through it cycle by cycle:
an express word with the egress region gated, TX_HOLD at and after a wake-up,
a status read in blanking, a configuration frame and a PPI line arriving with
their write sides gated, each domain's reset alone with a gate closed, scan
shift, credit after gaps of 1, 2, 15, many and beyond the gap count, a frame
ready in the wake-up cycle, IDLE_SLOPE written while gated and at its
extremes, and every new gate's enable one cycle ahead. No fault was found in
those cases beyond the findings below, which were all accepted.

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
IP-1    serious   The one-cycle credit update with the new      The step after a gap is a register, built by   bench ``ip1``, ``idle_credit``
                  IDLE_SLOPE x gap product came to 7.49 ns      adding one IDLE_SLOPE for each stopped edge,
                  against 7.51 required in a trial synthesis    so the update has no multiplier; a registered
                  without wires, about 5 ns for the product     product would be wrong after an IDLE_SLOPE
                  against the plan's 1 ns                       write
IP-2    serious   A line behind a stream whose waiting head     A head line that has waited longer than a      bench ``ip2``
                  line has no room (IDLE_SLOPE = 1) left only   configured limit is dropped and counted when
                  after 12.5 ms, past its presentation time,    another stream's line is behind it
                  and kept five gates open through blanking
IP-3    minor     The proof that a Gray count has settled       Proof restated: the level is high from two     bench ``ip3``
                  before its synchronizer's gate closes took    source edges before the change to one after,
                  the activity level as high for two clk_mac    and the tail covers its fall
                  edges, which clk_rx does not give
IP-4    minor     The idle estimate counted a status-gate       Status row corrected, about 13% estimated;     ``make idle-power`` on
                  saving at full load, although the status      the measured figure is the routed run's        the routed run
                  gate follows the egress wake; it was built
                  on r04, not on r09
IP-5    minor     Flag groups of five flip-flops on one enable  One shared enable for the small flag groups,   bench ``ip5``
                  were counted as gated, although synthesis     and flop counts taken after synthesis
                  gates groups of eight or more only
IP-6    minor     Five sentences contradicted the gate and      Reworded to match the shaper chapter and the   bench ``ip6``
                  reset tables                                  reset table
======  ========  ============================================  =============================================  ==========================

The bench runs that cover the change as a whole are ``idle_express``
(express latency after the egress gate has closed, at most 3 cycles),
``idle_hold``, ``idle_status``, ``idle_config``, ``idle_csi``,
``idle_credit`` (frame starts against a credit model written from the
interface's credit table) and ``idle_reset_mac``, ``idle_reset_csi`` and
``idle_reset_rx``. They run as further cases of the twelve bench runs, and
every one passes at commit 371788b.

5. Review of the second idle-power change
=========================================

Run r17 measured 24.7% in blanking. The second change loads the shaper's gap
steps only at the edge ahead of a credit edge that ends a gap, loads the PPI
data bytes only with their lane's valid, and keeps balancing pads out of the
always-on trees (specification, section 4). It was reviewed from the
requirements and the changed chapters alone, apart from the change's writing,
before its first routed run. The cases below were worked through it cycle by
cycle: credit after gaps of 0, 1, 2, 14, 15, 16 and more edges, a frame ready
at every value of the gap count and together with the recovery wake,
IDLE_SLOPE written at every phase of recovery and in an event wake's cycle,
mac_rst_n alone with the credit gate closed, back-to-back credit edges, stale
gap steps after scan shift, PPI lanes skewed by 0 to 3 cycles, a valid gap on
one lane, a burst starting with active, valid and sync together, rst_csi_n in
mid-burst with an access in the first cycle after it, and the paths between
always-on and gated registers. The findings are listed below.

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
R-1     serious   Without the pad chain at the root of the      The chain ahead of each always-on tap stays    trunk report, sign-off
                  clk_mac always-on tap, its sinks end 0.45 ns  (5 pads on clk_mac at placement). Only the     skew
                  or more ahead of the domain's earliest, and   pads inside the always-on trees go
                  the domain's skew grows to 1.48 ns or more
R-2     serious   pcs_tx_hold's register hangs on the always-   The clock stage pads that one clock pin to     trunk report, PCS port
                  on tree without a rule that puts it in the    the mean of the output port flip-flops (0.213  flip-flops
                  2.2 to 2.6 ns window, so it lands 0.1 ns      ns ahead, one pad, at placement)
                  early or late by accident of the tree
R-3     minor     The express queue macro and its write-side    The macro group and the tap keep their pad     sign-off hold at fast
                  registers are no longer brought to one        chains to the domain's target, as for R-1
                  target, so hold at the macro's inputs cannot
                  be decided
R-4     minor     The flip-flop table of the clocks and resets  Table corrected to 194 (24), with the data     ``make synth`` count
                  chapter still clocked the PPI data bits at    bytes among the gated groups
                  every edge
R-5     minor     The registered step is exact only if          Holds: a register write needs a command at     bench ``ip1`` (a write
                  IDLE_SLOPE never changes at a closed edge.    the head, whose transfer term of the command   at every phase of the
                  The edge of a write relative to the command   wake is high in the cycle before, so the       recovery edges)
                  wake was not in the chapters read             credit gate passes every write edge
======  ========  ============================================  =============================================  ==========================

The first review of the idle-power change (IP-1) turned down a registered
product, because a product formed in advance would miss an IDLE_SLOPE write.
The step now forms the product in the cycle before the credit edge that uses
it, from the slope that has held since the last credit edge, so that case
does not arise, and the credit update itself keeps its two-way select. The
bench passes every run at commit 864b144, ``ip1`` and ``idle_credit``
included. On the routed run r19 the idle share was 16.8%. The always-on
tap's sinks ended at 2.404 to 3.157 ns, inside the domain's range, and
pcs_tx_hold's register at 2.625 ns, 19 ps after the latest output flip-flop
and 25 ps beyond the window, which stays open in the trunk report.

6. Review of ECO 1
==================

ECO 1 adds the queue bits of STATUS (interface specification, sections 4.2
and 4.3). Its text was reviewed before its RTL, from the requirements, the
changed interface text and the status and queue chapters alone, apart from
the change's writing. The cases below were worked through it edge by edge:
a read in the cycle that a stream's first word is taken and in the cycle
that its last byte leaves, with and without pcs_tx_hold, a frame preempted
with its rest queued and an express frame between its fragments, an express
frame dropped by an underrun, a read in blanking with every queue drained,
each domain's reset alone with a frame queued and a read in the first cycle
after rst_mac_n, a build at STREAMS = 4, and software's own use of the bit
before it disables a stream or rewrites its template. The findings are
listed below.

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
E1-1    serious   A line of the stream that is still in the     Kept as ECO 1 defines the bit, which is the    not covered: no bench run
                  line buffer or waits for queue room sets no   queue's own state. The text now says that the  can show a line that the
                  bit, so software that rewrites the template   bit shows the queues only and that such a      bit does not promise to
                  at the first zero read changes the settings   line takes the settings in force when it       show
                  of a line accepted before the write           starts. Covering the line buffer needs a
                                                                count of accepted lines per stream across
                                                                the clock crossing, a new register that is
                                                                not part of this ECO
E1-2    serious   The status chapter still gave STATUS as the   The status chapter's read path and wake        bench ``express``, address
                  map bit alone, and its wake table had no      table name the new bits and the wake term of   held at 0x1F through
                  term for the express queue, so a read with    the express queue                              express traffic
                  the address held would miss bit 16 for
                  several edges
E1-3    minor     The edge at which bit 16 clears was stated    One rule: a word leaves at the edge of its     bench ``express``,
                  two ways (p + 4n against the last word's      read or step-over, so n words clear the bit    ``underrun``
                  read at p + 4n - 1, and one edge after the    at p + 4n - 1 and an underrun tail at the
                  step over the tlast word)                     step over its tlast word
E1-4    minor     The read after rst_mac_n counted edge r from  r is the first edge with the clk_mac logic     bench ``reset_mac``
                  the port, and bit 16 was said to read zero    out of reset, and bit 16 follows section 4.2
                  although a source between frames may hand     from it, zero only through the discarded
                  over a word at the first edge                 words
E1-5    minor     With pcs_tx_hold high the text named the      The count edge is the one after the edge that  bench ``hold``
                  edge that puts the last FCS byte on the lane  puts the second-to-last FCS byte on the lane,  with holds over the last
                  as the count edge, which it is not            and the last byte follows                      FCS bytes
E1-6    minor     Section 8 said a read returns the old value   Section 8 names the edges: a change at the     bench ``express``
                  when a bit changes at the same edge, while    address edge is seen, one at the data edge is
                  section 4.2 said a change at the address      not
                  edge is seen
E1-7    minor     The text said both that a read opens the      Every change of the read address opens the     ``make idle-power`` with a
                  status gate and that no gate opens, and a     status gate for one edge. Software that polls  STATUS read in blanking
                  host that changes the address every cycle in  in blanking keeps the address at 0x1F. The
                  blanking keeps that gate open                 idle check measures a blanking read
E1-8    minor     With IDLE_SLOPE at zero a stream's frames     The text says that a stream whose IDLE_SLOPE   not covered by a run: a
                  never leave, so software that clears it       is zero stops once its credit is below zero,   software sequence
                  first waits for the bit forever               so software clears it after the bit reads
                                                                zero
======  ========  ============================================  =============================================  ==========================

Cases 1 to 10 of the review that the text decided correctly were the read
in the take cycle and in the count cycle, the preempted frame, the underrun,
the blanking read, each reset alone, STREAMS = 4 and the same-edge table.

The bench patch of ECO 1 checks the bits on every cycle with the status
address held at 0x1F, from port events alone, in the ``express``, ``hold``,
``preempt``, ``underrun``, ``reset_mac`` and ``workload`` runs. On the
unpatched RTL its checks fail in five runs, and on the patched copy every
run passes. The sign-off command's bench, coverage and mutant checks on the
patched copy (``signoff run signoff/ctb_eco1.toml --only
bench,coverage,mutants``) passed: 17 of 17 bench items, 100% of 1,900 lines
and 769 of 770 branches, and 28 of 30 mutants with 18 of 20 in control
logic. One mutant of the draw lies in status_queue (a stream's unsent term
stuck at 1), and the ``reset_mac`` run catches it. The four survivors are
those of the release, listed in W-10.

7. Faults found in release 1.4 and review of release 1.5
========================================================

Release 1.4 broke the rules below with legal input. Each fault was shown by a
bench run that fails on the RTL of release 1.4 and passes on that of release
1.5, and the layout of release 1.5 is built from the mended RTL.

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
R5-1    serious   A configuration frame writes PRES_OFFSET and  The check starts again from the first load in  bench ``settings_frame``,
                  then STREAM_CTRL of a running stream. A line  every cycle with the stream's lock high, and   192 frames at offsets 0
                  whose first check cycle ends between the two  a line starts only after four cycles with the  to 95 cycles from a line,
                  writes takes the new offset with the old      lock low                                       with and without template
                  header length and VLAN stamps, or the old                                                    words
                  settings with the new template
R5-2    serious   A STREAM_CTRL write between a line's header   The descriptor carries the format and header   bench ``settings_map``,
                  and its start gives a format 0 header on an   length of the map stage, and the packetizer    format both ways and
                  RFC 4175 payload, or with header length 36    drops and counts a line whose stream has       header length 36 to 64
                  to 64 under a 1,482-byte line a 1,550-byte    other values at its settings load              and back
                  frame
R5-3    serious   After an underrun the ingress stepped over    The ingress passes every word of the aborted   bench ``express_recover``,
                  the aborted frame one word a cycle, so the    frame in the macro in one cycle                four frame shapes with the
                  words that came while the merge waited for                                                   late word from 3 edges
                  its reads delayed the next frame to 7 or 8                                                   early to 10 late
                  cycles from first word to preamble
R5-4    serious   With R5-3 mended, an aborted frame's last     The last word is passed as it enters the       ``make model``, the
                  word was passed an edge after it entered the  macro, so x_pending rises at the edge that     pipeline model's order
                  macro. A next express word taken at the edge  takes the next word                            check without exemption;
                  of a stream pick then lost to the start and                                                  not yet in the bench
                  waited about 85 cycles
R5-5    minor     The PCS edge at the fast and typical corners  The edge is the mean arrival of the 11 PCS     sign-off ``slack`` at the
                  was the mean of every clk_mac sink, 25 ps     port flip-flops, found from the byte lane's    fast and typical corners
                  before that of the port flip-flops            ports
R5-6    minor     CI ran the bench, mutants, coverage and the   ECO 1's patches are part of the RTL, bench     CI
                  four-state check on release 1.3's RTL         and model, so CI runs the delivered RTL
                  without ECO 1's patches
======  ========  ============================================  =============================================  ==========================

The change was reviewed from the requirements, the interface specification
and the packetizer, configuration, unpacker, express ingress and merge
chapters, without the RTL and apart from the change's writing. Its
findings are listed below. R5-4 was its first finding.

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
R6-1    serious   STATUS bit 16 was still said to clear one     The bit 16 text gives the new skip             bench ``underrun``,
                  word per edge after an underrun, and section                                                 ``express_recover``
                  9 left out the express change
R6-2    minor     A STREAM_CTRL write that is a frame's only    The compare is stated at the settings load,    bench ``settings_map``
                  command raises no lock, so a line that        and the order is free for a write while a
                  loaded its settings at that edge is sent      line waits
                  with the old ones, while the text said the
                  line is dropped
R6-3    minor     A line of a stream disabled before its start  Interface 3.2 states that such a line is       bench ``config``
                  is discarded without a count, which the       discarded without a count
                  interface did not say
R6-4    minor     The packetizer's decision table listed the    The table gives the lock in each outcome,      bench ``settings_frame``
                  lock below a failed CRC, so a CRC-failed      and every line waits for a decision cycle
                  line's read timing under a lock was open
R6-5    minor     A frame that disables stream 0 and enables    Open. Starting a map copy only after a         not covered
                  stream 1 with the same virtual channel and    frame's last command is a change of the
                  data type can have its first write copied to  configuration path that this release does
                  clk_csi alone, so packets of that pair are    not make
                  dropped as unmapped for about 50 ns
======  ========  ============================================  =============================================  ==========================

The review decided these cases correctly: commands for two streams in one
frame, template-only frames, back-to-back frames, a VLAN-only change, format
changes in both directions, a lagging map copy and a change made and
reverted, a header length change from 40 to 64 and back, the descriptor's
40 bits, steady configuration traffic, and underruns with the last word
queued, in the write buffer or not yet taken, a second underrun and
rst_mac_n during the skip.

8. Faults found in the layout of release 1.5
============================================

Release 1.5's GDS broke the kit's antenna rules where sign-off's antenna
check does not look. The fault was shown by the project's antenna check on
the GDS, which fails on release 1.5's layout (run r39) and passes on
release 1.6's (run r42).

======  ========  ============================================  =============================================  ==========================
Case    Severity  Failing case                                  Fix                                            Covered by
======  ========  ============================================  =============================================  ==========================
L1-1    serious   Four SRAM input nets reach ratios of 203.5    A diode beside every macro input and every     ``make gds-antenna``,
                  to 257.0 against 200 on gates inside the      gate that a macro drives, placed before the    runs r39 and r42
                  macro, whose wire the macro's LEF leaves      global route
                  out, so check_antennas passes them
L1-2    minor     A clock pad's input reaches 200.1 on Metal5   A diode beside every gate pin at 90% of a      ``make gds-antenna``,
                  in the GDS and 199.53 in check_antennas,      ratio limit or more by check_antennas, at the  runs r40 and r42
                  which reads the LEF's gate area               end of the eco stage
======  ========  ============================================  =============================================  ==========================

=============================================================================
Preemption merge
=============================================================================

preemption_merge is the IEEE 802.3br MAC merge of the bridge and drives the
PCS byte lane. It takes the stream frames that the shaper picks, reads them
from the frame queue, and sends them as preemptable frames. Express frames
from the express ingress go out as soon as the lane allows, and preempt a
stream frame at the next legal point. The unit appends padding, FCS and
mCRC, keeps the inter-packet gap, and stalls on pcs_tx_hold. It runs on
clk_egress, except the pcs_tx_hold register, which is on the always-on
clk_mac. The design is split into the word prefetch (merge_prefetch), the
express reader (merge_express), the sequencer (merge_sequencer) and the lane
stage with the CRCs and port flops (merge_lane).

1. Ports
========

The ports are listed below. All are timed by clk_mac.

===============  ====  =====  =====================================================
Port             Dir   Width  Function
===============  ====  =====  =====================================================
clk_mac          in    1      Always-on clock, for the pcs_tx_hold register
clk_egress       in    1      Gated egress clock
mac_rst_n        in    1      clk_mac domain reset
pcs_tx_hold      in    1      Hold request from the PCS
preempt_enable   in    1      MAC_CTRL[0]
add_frag_size    in    2      MAC_CTRL[2:1]
pick_valid       in    1      The shaper offers pick_stream
pick_stream      in    3      Stream offered
pick_ready       out   1      The merge takes a pick at this edge if offered
tx_valid         out   1      A byte of a stream mPacket goes out at this edge
tx_stream        out   3      Stream of that byte
active_valid     out   1      A stream frame is picked and not yet finished
active_stream    out   3      Stream of that frame
q_rd_req         out   1      Read the next word of q_rd_stream
q_rd_stream      out   3      Stream to read
q_rd_first       out   1      The read is the control word of a new frame
q_rd_valid       in    1      q_rd_data holds a word
q_rd_data        in    64     Word read
x_pending        in    1      An express frame's first word is queued and unread
x_avail          in    9      Express words readable
x_rd_req         out   1      Read the next express word
x_rd_data        in    32     Express word
x_rd_keep        in    4      Byte qualifiers of that word
x_rd_last        in    1      That word ends its frame
x_abort          out   1      Underrun, the ingress drops the rest of the frame
shaper_busy      in    1      The shaper needs the egress clock
pcs_txd          out   8      Transmit byte, port flop
pcs_tx_en        out   1      Transmit enable, port flop
pcs_tx_er        out   1      Transmit error, port flop
egress_wake      out   1      Wake request to the egress clock gate
ev_frame_sent    out   1      A stream frame has been sent whole
ev_stream        out   3      Stream of ev_frame_sent
ev_express       out   1      An express frame has been sent with a good FCS
ev_preemption    out   1      A stream frame has been preempted
ev_underrun      out   1      An express frame has been ended by an underrun
===============  ====  =====  =====================================================

2. Wire format
==============

2.1 mPackets
------------

Every byte on the lane belongs to one of the mPackets below or to a gap. The
byte counts exclude the gap, and mData is the part of the frame carried by
the mPacket.

=======================  ======================================================
mPacket                  Bytes in order
=======================  ======================================================
Express frame            7 x 0x55, SMD-E, frame, padding, FCS
Stream, preemption off   7 x 0x55, SMD-E, frame, padding, FCS
Stream frame, whole      7 x 0x55, SMD-Sx, frame, padding, FCS
Initial fragment         7 x 0x55, SMD-Sx, mData, mCRC
Continuation fragment    6 x 0x55, SMD-Cx, frag count, mData, mCRC
Final fragment           6 x 0x55, SMD-Cx, frag count, mData, padding, FCS
=======================  ======================================================

The frame is the bytes from the destination address to the end of the
payload, as written by the packetizer or the express source. Bytes go out
lowest byte lane first, so byte i of a queue word is bits [8i+7:8i].

2.2 Delimiters
--------------

The delimiter values of IEEE 802.3 Table 99-1 are used as follows. The frag
count byte takes the SMD-S values.

=====  ===========  ===========  ==============
Index  SMD-Sx       SMD-Cx       Frag count
=====  ===========  ===========  ==============
0      0xE6         0x61         0xE6
1      0x4C         0x52         0x4C
2      0x7F         0x9E         0x7F
3      0xB3         0x2A         0xB3
=====  ===========  ===========  ==============

SMD-E is 0xD5, the same as the start frame delimiter. The merge sends no
verify or respond mPackets.

2.3 Frame and fragment counts
-----------------------------

The frame count selects SMD-Sx. It is 0 for the first stream frame sent with
SMD-S after reset and advances by one, modulo 4, with every later frame sent
with SMD-S. Frames sent with SMD-E leave it unchanged. Every continuation and
final fragment carries SMD-Cx with the index x of its own frame's SMD-Sx.

The fragment count is 0 in the first continuation of every frame and
advances by one, modulo 4, with each further fragment of that frame.

2.4 Padding and check bytes
---------------------------

A frame shorter than 60 bytes is padded with 0x00 bytes to 60 bytes before
its FCS. Padding goes into the final fragment and counts as mData.

The four check bytes c0 to c3 are sent in that order. They are formed from
the IEEE 802.3 CRC-32 as software usually computes it: reflected polynomial
0xEDB88320, register preset to 0xFFFFFFFF, and the result complemented into
a 32-bit value V, with c0 = V[7:0] and c3 = V[31:24].

=================  ==========================================================
Check              Value V
=================  ==========================================================
FCS                CRC of all frame and padding bytes
mCRC               CRC of the frame's bytes sent so far, in this and all
                   earlier fragments, XORed with 0x0000FFFF
Inverted FCS       Complement of the FCS over the express bytes sent
=================  ==========================================================

The CRC of a stream frame therefore runs on across its fragments and the
express frames between them, and the FCS of the final fragment is the
frame's ordinary FCS. An mCRC differs from the FCS over the same bytes in c0
and c1 only. The byte order of the 0x0000FFFF mask was taken from the
published Wireshark FPP dissector and the testbench's lane monitor, because
the text of IEEE 802.3 clause 99 was not at hand.

2.5 Gap
-------

Every mPacket, including an initial or continuation fragment, is followed by
at least 12 bytes with pcs_tx_en low. The merge sends exactly 12 when the
next mPacket is ready. While pcs_tx_en is low, pcs_txd and pcs_tx_er are
low.

3. Operation
============

3.1 Pick and prefetch
---------------------

pick_ready is high while the merge holds no stream frame, that is, when no
picked frame waits to start, no frame is preempted, and the last frame's
final data or padding byte has entered the symbol register. A pick is taken
at an edge at which pick_valid and pick_ready are both high.

From the cycle after the pick, the prefetch reads the frame from the queue,
the control word first with q_rd_first, one request per cycle. The control
word gives the frame length L in bits [10:0] (destination address to end of
payload), and the frame needs 1 + ceil(L/8) reads. Before the control word
returns, at most three reads are issued, so every frame must hold at least
two data words (L of 9 or more), as every stream frame does. Data words go
into a six-word FIFO. Its almost-full flag is registered from the fill after
each edge and is set at two words, so the five reads that can be outstanding,
the one of the current cycle included, still find room. Requests stop while
the flag is set.

3.2 Order at an mPacket boundary
--------------------------------

A boundary is an idle lane or the end of a gap. The next mPacket is chosen
at the boundary edge in this order:

1. an express frame, when x_pending is high,
2. the continuation of the preempted stream frame,
3. the picked stream frame, no earlier than the edge after its pick.

The last rule confirms a preemptable start. A stream frame picked at edge k
starts at edge k + 1 at the earliest, and x_pending is looked at again then.
An express word taken at or before edge k therefore goes first, also after
an underrun, because the ingress passes an aborted frame's last word at the
edge at which the next frame's first word can be taken.

preempt_enable and add_frag_size are sampled when a stream frame starts and
hold for all its fragments. A frame started with preemption disabled is sent
with SMD-E and is never preempted. A frame started with SMD-S is always
finished with SMD-C continuations, whatever preempt_enable does meanwhile.

3.3 Preemption points
---------------------

While a stream frame sent with SMD-S is in its mData and x_pending is high,
the merge ends the fragment with an mCRC before the next byte, provided that
both rules below hold. Otherwise it sends the next byte and tries again.

* The fragment already carries at least the minimum mData of the table
  below, so that with its mCRC it is at least the minimum fragment size.
* At least 60 bytes of the frame, padding included, are still to be sent,
  so that the final fragment with its FCS is at least 64 bytes.

The minimum mData of a non-final fragment is given below.

=============  ====================  ====================
add_frag_size  Minimum fragment      Minimum mData
=============  ====================  ====================
0              64                    60
1              128                   124
2              192                   188
3              256                   252
=============  ====================  ====================

A frame of fewer than 120 bytes is never preempted. After the mCRC and a gap,
the express frames that are pending go out, and the continuation follows
after the gap of the last of them.

3.4 Express reading
-------------------

The merge reads an express frame's words one at a time, since only the
returned x_rd_last shows where the frame ends. A read may go out in the
cycle in which the previous one returns, when that word is not the last. The
words wait in a two-word buffer. An express frame starts on x_pending alone,
and its first read follows in the cycle after the start.

Word j of an express frame carries data bytes 4j to 4j + 3. Let the frame's
first preamble byte be on the port after edge p, so that data byte b is on
the port after edge p + 8 + b. The frame is sent without underrun when every
word j of 1 or more is taken from the source at or before edge p + 4j - 1.
Word 0 is always earlier, because the frame starts on it.

3.5 Underrun
------------

When the next express byte is due and the buffer is empty, the merge ends the
frame at once. It sends the four check bytes as the inverted FCS over the
express bytes sent, without padding, with pcs_tx_er high on the fourth check
byte only, and pulses ev_underrun. Reads still in flight are dropped as they
return. x_abort is raised for one cycle after the last of them returns,
unless one of them was the frame's last word, since the ingress would then
skip the next frame. The ingress drops the rest of the frame (express
ingress chapter, Underrun).

3.6 Shaper outputs
------------------

tx_valid is high in a cycle at whose end a byte of a stream mPacket, from
its first preamble byte to its last check byte, is loaded into the port
flops. It is low while the lane is held. tx_stream gives that byte's stream.
active_valid is high from the edge of a pick to the edge at which the
frame's final data or padding byte enters the symbol register, preemptions
included. active_stream gives that frame's stream.

4. Byte lane timing
===================

4.1 Pipeline
------------

The sequencer loads one symbol per cycle into the symbol register, and the
port flops take it at the next edge. The CRC registers sit beside the port
flops and take each data byte at the same edge, so the check bytes are
formed from the CRC register as they are loaded.

4.2 pcs_tx_hold
---------------

pcs_tx_hold is registered at every clk_mac edge. When the register holds 1,
none of the byte-rate registers changes at the next edge: the sequencer, the
symbol register, both CRCs, the port flops and the read sides of the word
FIFO and the express buffer. Prefetch and express reads continue. The lane
therefore advances at edge k + 1 only if pcs_tx_hold was low at edge k, and
a held byte stays on the port and counts once (interface specification,
Byte lane timing).

4.3 Latency and throughput
--------------------------

The express latency from an idle lane with the egress clock stopped is given
below. Edge 0 is the handshake of the frame's first word.

======  =================================================================
Edge    Event
======  =================================================================
0       First word taken, x_pending high after this edge
1       egress_wake registered by the clock control
2       First edge of clk_egress, the sequencer starts the frame
3       First preamble byte on the port
======  =================================================================

With the egress clock running and the lane idle, the start is at edge 1 and
the first preamble byte is on the port after edge 2. Both are within the
6-cycle limit of the specification.

A stream frame that is picked at least one edge before a boundary starts at
that boundary, so back-to-back 1,518-byte frames start every 1,538 cycles.

4.4 Clock gate
--------------

egress_wake is high while x_pending or shaper_busy is high, while any
register of the merge differs from its idle value (sequencer, symbol
register, picked or preempted frame, reads in flight, x_abort, event
pulses), and while pcs_tx_en is high. shaper_busy is high only while a frame
is ready, and credits that are still recovering do not hold the clock
(shaper chapter, section 4). The clock gate therefore stops the egress
clock with the lane idle and nothing to send, whatever the credits.

The merge's event pulses are counted on clk_control, whose gate passes
every edge that the egress gate passes (configuration chapter, section 5.1).
The pcs_tx_hold register stays on the ungated clk_mac and samples the port at
every edge, so the hold rule of section 4.2 holds at the first egress edge
after a stop.

5. Events
=========

The event outputs are one-cycle pulses, counted by the status port.

==============  =================  =============================================
Output          Counter            Pulse
==============  =================  =============================================
ev_frame_sent   FRAMES_SENT        After the last FCS byte of a stream frame
ev_express      EXPRESS_SENT       After the last FCS byte of an express frame
ev_underrun     EXPRESS_UNDERRUNS  At the underrun, once per frame
ev_preemption   PREEMPTIONS        At each preemption, once per mCRC
==============  =================  =============================================

6. Model results
================

6.1 Models
----------

The fragment ordering was model-checked in Murphi before the RTL was
written, with the two models in model/. ``make model`` builds and runs both
with rumur, compiling its C with ``-O2 -mcx16``. Idle fields are undefined
in both, so that states differ only in what matters.

link.m holds the mPackets on the link against a receiver that follows the
reassembly of IEEE 802.3 clause 99. The receiver flags every message that
its state does not expect. A unit stands for a run of mData bytes and the
check value for the CRC, as the count of units that it covers. Frames of 1 to
6 units, a minimum fragment and a minimum remainder of 1 unit, express frames
of 2 units, two express frames queued at most, and preempt_enable changing at
any time are covered. It checks that both ends agree on the owner of the
line and of the pMAC frame, that every frame arrives whole and in order, and
that the link can always drain.

pipeline.m holds the merge cycle by cycle, with its registers and the
delimiter tables, together with the ports of the frame queue and the express
ingress at their latencies. At each edge the model chooses pcs_tx_hold, an
express word from the source, a pick and the picked frame's length. The
preamble, delimiter, check and gap lengths, the word widths, the read
latencies, the FIFO and buffer depths and the almost-full level are the
design's. Padding is to 12 bytes instead of 60, the minimum fragment and
remainder are 8 bytes instead of 60, stream frames are 10 or 72 bytes,
express frames 10 bytes, and the ingress holds 2 words. preempt_enable is
held at 1 and add_frag_size at 0. A link partner at the port checks every
byte, and the model checks FIFO and buffer overflow and underflow, the
confirmation rule of section 3.2, that an underrun happens only when the
source breaks the rule of section 3.4, and that the lane never idles with
work waiting for 16 cycles. With 72-byte frames the model does not reach the
case that needs a longer run of reads (section 6.4, CE-6).

6.2 Results
-----------

Both models pass. The figures below are from ``make model`` with 4 threads.

===========  ============  ============  ========  =========================
Model        States        Rules fired   Time      Cover points reached
===========  ============  ============  ========  =========================
link.m       109,440       314,752       < 1 s     5 of 5
pipeline.m   8,357,658     100,291,896   96 s      9 of 9
===========  ============  ============  ========  =========================

6.3 Decisions
-------------

The models fixed the following points, which the sections above specify.

* preempt_enable and add_frag_size are sampled at a frame's start and held.
* Express frames come first at every boundary, before a continuation.
* A frame is preempted at the first legal point after x_pending rises.
* The CRC of a stream frame runs on across its fragments.
* pick_ready stays low while a frame is preempted.
* A picked frame starts no earlier than the edge after its pick.
* The word FIFO holds six words, with almost-full at two from the next fill.
* Express words are read one at a time into a two-word buffer.
* x_abort waits for the reads in flight.

6.4 Counterexamples and bench cases
-----------------------------------

The cases below failed in a model, either in its first version or with one
rule of the design broken on purpose to show that the check catches it. Each
is owed a bench case.

=====  =============================  ====================================  ==================================
Case   Failing case                   Outcome in the design                 Bench case
=====  =============================  ====================================  ==================================
CE-1   pipeline.m, first version:     pick_ready is low while a frame is    Preempt a frame of stream 0 with
       a pick was taken between two   preempted.                            a frame of stream 1 queued. No
       fragments and restarted the                                          rd_first for stream 1 before the
       prefetch (47 edges)                                                  final fragment of stream 0.
CE-2   pipeline.m: an express word    The ingress passes the aborted        Underrun an express frame, send
       taken while the ingress skips  frame's last word as it enters the    its rest and the next frame's
       an aborted frame lost to a     macro (express ingress chapter,       first word in the cycle of a pick.
       pick in the same cycle         section 4), so the word goes first    The express frame goes first.
       (66 edges)                     (section 3.2).                        Not yet in the bench.
CE-3   pipeline.m, x_abort at the     x_abort waits for the reads in        Underrun an express frame whose
       underrun: with the last word   flight (section 3.5).                 last word is being read. The next
       in flight the ingress stepped                                        express frame is sent whole.
       over the next frame (38
       edges)
CE-4   pipeline.m, start at the pick  The confirmation rule (section        Express word taken at the edge of
       edge: an express word taken                                          the pick on an idle lane. The
       at that edge went second       3.2).                                 express frame goes first.
       (1 edge)
CE-5   pipeline.m, symbol register    All byte-rate registers stall in the  Holds of 1, 2, 3 and 20 cycles in
       stalled one cycle after the    same cycle (section 4.2).             preamble, mData, padding, check
       port flops: a preamble byte                                          bytes and gaps of every mPacket
       was lost (10 edges)                                                  kind, checking every byte.
CE-6   pipeline.m with 96-byte        The flag is registered from the       Long hold while a 1,518-byte frame
       frames, almost-full taken      next fill (section 3.1).              is being read, released after the
       from the fill before the                                             FIFO has filled. Every byte and
       edge: FIFO overflow (80                                              the FCS are checked.
       edges)
CE-7   pipeline.m, five-word FIFO:    Six words (section 3.1).              As CE-6.
       overflow (80 edges)
CE-8   pipeline.m, almost-full at     Almost-full at two words.             Back-to-back 1,518-byte frames
       one word: a data byte found                                          with no hold, 1,538 cycles each.
       the FIFO empty (62 edges)
CE-9   link.m, first continuation     Frag count starts at 0 (section       Frame preempted five times. Frag
       counted from 1 (8 steps)       2.3).                                 counts 0, 1, 2, 3, 0.
CE-10  link.m, remainder rule         At least 60 bytes remain (section     x_pending rising while 61, 60 and
       dropped: final fragment too    3.3).                                 59 bytes of a frame remain. The
       short (12 steps)                                                     mCRC comes with 60 or more left,
                                                                            never with 59.
CE-11  link.m, preemption decided on  preempt_enable sampled at the         Toggle preempt_enable during a
       the live preempt_enable: mCRC  frame's start (section 3.2).          frame sent with SMD-E and during
       inside an SMD-E frame (13                                            a preempted frame.
       steps)
CE-12  link.m, a new pick while a     As CE-1.                              As CE-1.
       frame is preempted: SMD-S
       while the receiver waits for
       SMD-C (9 steps)
=====  =============================  ====================================  ==================================

CE-1 and CE-2 were found by the models as first written, and CE-3 while
writing pipeline.m against the express ingress chapter. The others are rules
of the design broken on purpose. Every trace length above is from a rerun of
the final model with that one rule broken, counted in rule firings after the
start state.

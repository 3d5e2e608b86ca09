=============================================================================
Packetizer
=============================================================================

The packetizer turns each line of the line buffer into one frame in its
stream's queue region. It reads the stream's header template from the 64x64
template macro, stamps the fields given in section 5.2 of the interface
specification, and writes a control word, the header and the payload realigned
to the header length. It handles one line at a time. All of its flip-flops and
the template macro are on clk_pkt, the gated branch of clk_mac, and the unit
sits in the gap between the line buffer and queue columns.

1. Ports
========

The unit's ports are listed below. The descriptor, read and queue signals are
defined further in sections 2 to 6.

====================  ====  =========================================================
Port                  Dir   Function
====================  ====  =========================================================
clk_mac               in    Not used, every flip-flop is on clk_pkt
clk_pkt               in    Gated clk_mac, from u_gate_packetizer
mac_rst_n             in    clk_mac domain reset, synchronized to clk_mac
test_mode             in    Disables the template macro
desc_valid            in    A descriptor and its timestamp are at the head
desc, desc_time       in    Head descriptor (line_desc_t) and ptp_time[31:0] at its
                            line start
desc_pop              out   Pops the head descriptor, one cycle per line
rd_req                out   Reads the next pair of line buffer words
rd_data, rd_valid     in    Pair {odd word, even word}, two edges after the request
lb_almost_full        in    Line buffer holds 768 words or 9 lines
wait_limit            in    WAIT_LIMIT register, in units of 1,024 cycles
cfg_*                 in    Per-stream enable, format, VLAN, header length, offset
tpl_wr_req            in    Template write request, held until acknowledged
tpl_wr_addr, _data    in    Template word address and data
tpl_wr_ack            out   One cycle per template write, at the write
tpl_lock[s]           in    A template group of stream s is being applied
q_wr_valid            out   q_wr_data holds a frame word
q_wr_stream           out   Stream of the line, held for the whole line
q_wr_data             out   Frame word
q_wr_ready            in    The frame queue takes the word at this edge
q_wr_commit           out   High with the frame's last word
q_wr_abort            out   The frame in progress is abandoned
q_free_words[s]       in    Free words in the region of stream s
q_draining[s]         in    The only frame of stream s is already being read
pkt_wake              out   Wake for u_gate_packetizer
ev_line_dropped       out   One cycle per dropped or abandoned line
ev_stream             out   Stream of the dropped line
====================  ====  =========================================================

2. Normal operation
===================

2.1 Line sequence
-----------------

When desc_valid is high and the unit is idle, the next clk_pkt edge takes the
descriptor and the timestamp into the line registers and pops them. The unit
then loads the stream's settings in three pipeline steps and decides in the
fourth cycle. A cycle with the stream's template lock high starts the four
cycles again from the first load. A line whose CRC failed or whose stream is
disabled is read through and discarded. A line whose stream now has another
format or header length than its descriptor carries is dropped. Otherwise the
line starts when its queue region has room (section 3). The frame is written as
a control word, the header words and the payload words. The line ends at the
edge that takes its last word, and the sequence counter of the stream then
counts up by one.

2.2 Frame in the queue
----------------------

A frame of F bytes, with F the header length H plus the payload bytes P, takes
1 + ceil(F/8) queue words. The words are listed below.

=================  ==============================================================
Word               Content
=================  ==============================================================
0                  Control word, [10:0] F, other bits zero
1 to ceil(F/8)     Frame byte j in word 1 + j/8, bits [8(j mod 8)+7 : 8(j mod 8)]
=================  ==============================================================

Frame bytes 0 to H - 1 are the stamped header and bytes H to F - 1 are the
payload. Bytes of the last word beyond byte F - 1 are undefined.

2.3 Header
----------

Template word w of stream s sits at macro address 8s + w. The unit reads the
words that hold header bytes in address order, one per cycle while the write
buffer has room. Each word goes from the macro into the capture register,
which loads on every edge, and is stamped on its way into the write buffer.
The stamped fields and their values are those of section 5.2 of the interface
specification. The presentation time is desc_time plus PRES_OFFSET, added in
the first two cycles after the start.

For an RFC 4175 stream a checksum pass comes first. It reads words 1, 2, 2, 2,
3, 3, 3 and 4 and adds one 16-bit field of each, which covers bytes 14 to 33
less the total length and the checksum field. The sum starts at the stamped
total length, F - 14. Two folds give the ones' complement sum, whose complement
is stamped into bytes 24 and 25 when word 3 passes. Word 3 is read no earlier
than the cycle that ends with the first fold, so that it reaches the capture
register together with the final sum.

2.4 Payload realignment
-----------------------

Payload byte k is frame byte H + k, so it moves from lane k mod 8 of its pair
to lane (k + H) mod 8. Each payload word is built from the current pair and
the previous one, shifted by H mod 8 lanes in three stages of 4, 2 and 1
lanes. When H is not a multiple of 8, the header ends inside the first payload
word. Template word floor(H/8), which holds the header's last bytes, is then
read after the first pair has been requested, timed to reach the capture
register in the cycle in which that pair arrives, and its lanes below H mod 8
fill the first payload word. A line with no payload writes that template word
as its last header word instead.

A line takes ceil(P/8) pairs. It needs one more payload word than it has pairs
when the bytes in its last pair (1 to 8) plus H mod 8 exceed 8. That word is
built from the last pair alone, once the last pair has been written.

3. Room, drop and abandon
=========================

3.1 Decision
------------

The check of a waiting line runs in cycles of four, the first of which loads
the settings. A cycle with tpl_lock[s] high ends the check and starts the
next from the first load, so the decision cycle is the fourth cycle of a
check and follows three cycles with the lock low. The lock is also sampled
in the decision cycle itself. Every line, also one with a failed CRC or of a
disabled stream, waits for a decision cycle. Its outcomes are given below in
order of priority. Frame words are 1 + ceil(F/8). The descriptor's format
and header length are those with which the unpacker packed the line and
checked its size.

=================================================  ====================================
Condition in the decision cycle                    Outcome
=================================================  ====================================
CRC failed, or stream disabled                     Read through, pop, no event
tpl_lock[s] low, format and header length as in    Start
the descriptor, and q_free_words[s] >= frame
words or q_draining[s]
tpl_lock[s] low, and format or header length       Read through, pop, ev_line_dropped
differs from the descriptor's
lb_almost_full                                     Read through, pop, ev_line_dropped
Wait limit reached and the next line is of         Read through, pop, ev_line_dropped
another stream (section 3.3)
Otherwise                                          Wait
=================================================  ====================================

A frame starts only when the whole frame fits, because a frame that fills its
region before its last word can never commit and would stop the stream. The
one exception is a region whose only frame is already on the wire
(q_draining). Its words free up as the merge reads them, so the write stalls
on q_wr_ready for at most one frame time. A line that cannot start waits
rather than being dropped at once, because the room comes back as the shaper
sends the stream's earlier frames.

3.2 Drop and abandon
--------------------

While a line waits, the lines behind it wait in the line buffer. When
lb_almost_full is seen in a decision cycle and the line cannot start, it is
dropped, so that one stream starved of credit cannot stop the others. A line
that can start always starts, because it empties the line buffer. A line that
started on a draining region holds the line buffer in the same way as a
waiting one, because its writes wait for the merge to free words. When
lb_almost_full is seen in any cycle from such a start to the edge that takes
the last word, the line is abandoned. A line that started with room for the
whole frame is never abandoned. The unit then withdraws q_wr_valid, pulses
q_wr_abort if any word of the frame was taken, and reads the rest of the line
through. A line whose last word is taken at the same edge completes normally.
A dropped or abandoned line does not count in the sequence counter.

A line that is read through still takes every one of its pairs, one request a
cycle, because the line buffer frees room by pairs read. The unit is idle again
once the last of those pairs has returned.

3.3 Wait limit
--------------

The 768-word and nine-line level does not bound the wait of a line whose
stream waits for credit while the lines behind it stay below the level, for
example in vertical blanking. A line of another stream behind it would then
wait as long as the stream's credit takes to recover, up to 1,861,632 /
IDLE_SLOPE cycles (shaper chapter, section 2.1), which is longer than any
usual presentation offset at a small IDLE_SLOPE. The waiting line is
therefore dropped, read through and counted in LINES_DROPPED of its stream
when both of the following hold in a decision cycle:

- it has waited at least WAIT_LIMIT x 1,024 cycles, counted from the edge
  at which its descriptor was popped,
- the next descriptor, in the line buffer's head register, is valid and
  belongs to another stream.

A next line of the same stream would wait for the same region, so it does
not count. The wait is counted by a 10-bit prescaler and a 16-bit count of
1,024-cycle units, which saturates, on clk_pkt, which runs while a line
waits. Both are cleared whenever no line is in its decision phase. The
count is compared with WAIT_LIMIT through a register, so the drop can come
one decision cycle late. WAIT_LIMIT resets to 16 (16,384 cycles, 131 us),
and a value of zero turns the limit off. A write takes effect at the next
decision cycle, also for a line that is already waiting.

4. Template access
==================

4.1 Reads and writes
--------------------

Template reads have the macro first. A write offered on tpl_wr_req is taken in
a clocked cycle with no read, and never in the cycle in which tpl_wr_ack is
high, so each write gives exactly one acknowledge. From the start of a line to
its last template read, a write to a word of that line's stream also waits.
Writes to other streams' words go on in the cycles between reads. A header
read therefore never sees a word of its own stream change.

4.2 Template group rule
-----------------------

A line starts only after four cycles with tpl_lock[s] low, the first of
which loads its settings. The configuration path raises the lock no later
than the first write of a group, and with the first setting of the stream
that a frame writes ahead of its last command, and drops it after the frame's
last command (configuration path chapter, Template group lock). A frame
therefore either finished before the first load or waits for the header's
last read, so every header is built wholly from the old or wholly from the
new template, with the settings of the same frame.

4.3 Settings
------------

The enable, format, VLAN, header length and offset of the stream are loaded in
the first pipeline step. A line uses the values held four cycles before the
edge at which it starts, and a register write that takes effect at a later
edge applies from the next line. The format and header length must equal
those in the line's descriptor, or the line is dropped (section 3.1), so a
frame's header, stamps and payload follow one format and one header length,
and no frame exceeds 1,522 bytes.

5. Pipeline
===========

5.1 Cycle counts
----------------

The table below gives the cycles of a line that starts at once, counted from
cycle 0, the cycle after the edge that takes its descriptor. A step in cycle c
takes effect at the edge that ends cycle c, so a word pushed in cycle c is in
the write buffer from cycle c + 1.

======================================  ====================  ====================
Step                                    IEEE 1722 (cycle)     RFC 4175 (cycle)
======================================  ====================  ====================
desc_pop high                           0                     0
Settings loads                          0, 1, 2               0, 1, 2
Decision                                3                     3
Control word pushed                     4                     4
Presentation time added                 4, 5                  4, 5
Checksum reads                          none                  5 to 12
Checksum folds                          none                  16, 17
First header read                       5                     13
Word 3 read                             8                     16
First header word pushed                7                     15
First pair requested                    L + 2                 L + 2
rd_req high                             L + 3                 L + 3
Merge read of word floor(H/8)           L + 4                 L + 4
rd_valid, first payload word pushed     L + 6                 L + 6
======================================  ====================  ====================

L is the cycle of the last header read. Header word w of an unstalled line is
read in cycle 5 + w (1722) or 13 + w (RFC 4175) and pushed two cycles later. A
line that waits repeats the loads and decision every four cycles. For a line
that is read through, rd_req is high in every cycle from cycle 5 until all its
pairs are requested. The next descriptor is taken at the edge after the line
ends.

5.2 Rates
---------

Header words reach the write buffer at one a cycle, and payload words at four
in six cycles. The unit bench measured 183 payload words in 272 cycles for a
1,458-byte line with q_wr_ready always high.

6. Sizes
========

The sizes below follow from the pipeline of section 5 and the limits of the
interface specification.

========================  ============  ==========================================
Item                      Size          Derivation
========================  ============  ==========================================
Write buffer              4 x 65 bits   A pair's entry is reserved in its decision
                                        cycle c and freed at the edge that ends
                                        cycle c + 5 at the earliest, so 4 entries
                                        carry 4/6 word a cycle. A header read frees
                                        its entry after 4 cycles, so 4 entries
                                        carry one word a cycle.
Realignment register      56 bits       Lanes 1 to 7 of the previous pair. Lane 0
                                        never reaches the shifted word.
Capture register          64 bits       One template word
Sequence counters         STREAMS x 32  RTP extended sequence number
Checksum sum              20 bits       Ten 16-bit terms, below 10 x 2^16
Pair and word counts      9 bits        ceil(2,047/8) = 256
Template read count       5 bits        Up to 16 header reads at H = 127
Requests in flight        2 bits        Three requests between rd_req and rd_valid
========================  ============  ==========================================

The payload rate of 4/6 word a cycle is 0.67 x 8 x 125 MB/s, or 670 MB/s,
against at most 200 MB/s of pixel data from two lanes at 100 MHz. A 1,518-byte
frame with a 62-byte header takes about 300 cycles (2.4 us), while its line
takes 7.3 us to arrive. The line buffer therefore empties between lines, and a
backlog behind a waiting line drains at about 0.47 word a cycle once it starts.
With the merge reading one word in eight cycles, a bank sees at most 0.79
accesses a cycle, so its write buffer seldom stalls the unit.

7. Rules for a testbench
========================

The rules below add to the interface specification.

===================================  ===========================================
Signal or case                       Rule
===================================  ===========================================
q_wr_valid                           Held until taken, except at an abandon,
                                     where it falls without a word being taken.
                                     It never depends on q_wr_ready in the same
                                     cycle.
q_wr_commit                          High with q_wr_valid on the frame's last
                                     word, and taken with it
q_wr_abort                           One cycle, with q_wr_valid low, only if a
                                     word of the abandoned frame was taken
q_wr_stream, ev_stream               The line's stream, from the edge that takes
                                     the descriptor to the next such edge
rd_req                               Exactly ceil(bytes/8) requests per
                                     descriptor, for every line. rd_valid must
                                     follow each request two edges later, in
                                     order.
desc_pop                             One cycle per descriptor, in the cycle after
                                     the edge that takes it
q_free_words, q_draining             Sampled in decision cycles only. They must
                                     count every word taken four or more edges
                                     before the decision cycle begins.
tpl_wr_ack                           One cycle per write. With clk_pkt running
                                     and no read, a request raised in cycle c is
                                     acknowledged in cycle c + 1. When the region
                                     is gated, in cycle c + 2.
tpl_lock[s]                          Must be high in every cycle in which
                                     tpl_wr_req offers a word of stream s
pkt_wake                             desc_valid or tpl_wr_req or the unit not
                                     idle. Every edge that changes a flip-flop of
                                     the unit ends a cycle with pkt_wake high, so
                                     the next edge is clocked (clocks and resets
                                     chapter, Enable timing) and every pulse
                                     lasts one cycle.
ev_line_dropped                      One cycle per dropped or abandoned line,
                                     never for a CRC error or a disabled stream
mac_rst_n                            Clears the line state, the write buffer and
                                     the sequence counters. The template keeps
                                     its contents.
Header length                        At most 64. Longer values give undefined
                                     header bytes but a frame of the stated
                                     length.
===================================  ===========================================

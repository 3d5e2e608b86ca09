=============================================================================
Line buffer
=============================================================================

line_buffer carries accepted lines from clk_csi to clk_mac. It holds 1,024
32-bit words in two 512x32 two-port macros. The even words of a line go to
u_sram_0 and the odd words to u_sram_1, so that one read returns a pair of
words (64 bits) in each clk_pkt cycle. Every line starts on a pair boundary
and takes ceil(words / 2) pairs. A line is passed on only with its
descriptor, which is written after the line's last word into an 8-entry
descriptor FIFO of flip-flops. A second FIFO holds the gPTP time taken at
each line start, and each descriptor leaves with its time.

The write side, the macro write ports and the two read pointer
synchronizers into clk_csi are on clk_line_write, which u_gate_line_write
passes while the unpacker writes, while the read side moves, and for a few
edges after (section 12). The read pointer, the macro read port and the
capture registers are on clk_pkt in the packetizer region. The descriptor
FIFO read side, the time FIFO and all synchronizers into clk_mac are on the
ungated clk_mac.

1. Ports
========

The ports are listed below.

================  ====  ======  =====================================================
Port              Dir   Width   Function
================  ====  ======  =====================================================
clk_line_write    in    1       Write clock, clk_csi through u_gate_line_write
csi_rst_n         in    1       clk_csi reset from rst_csi_n
csi_mac_rst_n     in    1       clk_csi reset from rst_mac_n
test_mode         in    1       Disables both macros
wr_start          in    1       Line start request from the unpacker
wr_start_words    in    9       Words of that line
wr_room           out   1       Room for that line, same cycle
wr_valid          in    1       Word valid
wr_word           in    32      Word
wr_end            in    1       Line end
wr_desc           in    40      Line descriptor (line_desc_t)
clk_mac           in    1       Ungated core clock
clk_pkt           in    1       Packetizer region clock
mac_rst_n         in    1       clk_mac reset
ptp_time          in    64      gPTP time
desc_valid        out   1       Head descriptor and its time are present
desc              out   40      Head descriptor (line_desc_t)
desc_time         out   32      ptp_time[31:0] at the head line's start
desc_pop          in    1       Pops the head descriptor
rd_req            in    1       Reads the next pair
rd_data           out   64      Pair {odd word, even word}
rd_valid          out   1       rd_data valid
almost_full       out   1       768 words or 7 descriptors held, on clk_mac
last_start_time   out   64      ptp_time at the last line start
================  ====  ======  =====================================================

2. Structure
============

The unit is built from the modules below.

========================  ==============  ======================================================
Module                    Clock           Function
========================  ==============  ======================================================
line_buffer_write         clk_line_write  Room check, macro write registers, committed pointer,
                                          descriptor entries and write pointer, line-start
                                          toggle, almost-full level
line_buffer_read          clk_pkt         Read pointer, macro read address, capture registers
line_buffer_descriptors   clk_mac         Descriptor read pointer, head register with its time
line_buffer_timestamps    clk_mac         Line-start edge, last_start_time, time FIFO
sram_2p_512x32            both            u_sram_0 (even words) and u_sram_1 (odd words), write
                                          port on clk_line_write, read port on clk_pkt
synchronizer              both            u_sync_read_pair, u_sync_desc_read into
                                          clk_line_write, u_sync_desc_write, u_sync_line_start,
                                          u_sync_almost_full into clk_mac
========================  ==============  ======================================================

3. Write port
=============

The unpacker writes one line at a time. The signals follow the rules below.

==============  ===========================================================================
Signal          Rule
==============  ===========================================================================
wr_start        One cycle per long packet, with wr_start_words = ceil(word count / 4)
wr_room         Combinational and meaningful only while wr_start is high. It is high when
                no line is open, no wr_end was taken at either of the two edges before,
                csi_rst_n is released, fewer than 8 descriptor entries are counted on
                clk_csi, and the free pairs are at least ceil(wr_start_words / 2).
Accept          wr_start and wr_room high at a clk_csi edge. The line starts at the
                committed pair pointer and the line-start toggle inverts.
wr_valid        From the cycle after the accept edge, at most wr_start_words words, in
                order. Word i goes to u_sram_(i mod 2) at pair (start + i / 2) mod 512.
                It is taken into the write address and data registers at the edge, and
                the macro writes it at the next edge.
wr_end          One cycle with wr_desc, after the last word and never with wr_valid. It
                may come before all words have been written, when a burst was cut.
Commit          At the edge after wr_end the entry is written, the descriptor write
                pointer advances, and the committed pair pointer advances by
                ceil(wr_start_words / 2), whether or not all words were written. For an
                odd word count the odd word of the last pair is written as zero at the
                same edge.
==============  ===========================================================================

The pairs in use are the committed pair pointer less the read pointer
synchronized into clk_csi, and the free pairs are 512 less that. They are
registered, so the cycle after a commit is blocked until the register has
caught up.

4. Read side
============

4.1 Descriptors
---------------

The head register holds one descriptor and its time, loaded from the heads of
the descriptor FIFO and the time FIFO together. Both FIFO entries leave at the
load, so up to 8 further lines can wait behind the head.

================  =========================================================================
Signal            Rule
================  =========================================================================
desc_valid        High while the head register holds a descriptor. With both FIFOs empty
                  before, it rises at the fifth clk_mac edge after the commit edge, or the
                  sixth when the first synchronizer stage resolves late.
desc, desc_time   Stable while desc_valid is high
desc_pop          One cycle, only while desc_valid is high. desc_valid falls at that edge
                  and stays low for at least one cycle.
================  =========================================================================

4.2 Pair reads
--------------

A request at clk_pkt edge k loads the read pointer into the macro address
register. The macros read at edge k + 1 and the capture registers take their
outputs at edge k + 2, so rd_data and rd_valid hold the pair after edge k + 2.
Nothing lies between the macro outputs and the capture registers. The read
pointer advances by one pair per request. Byte b of a line is in its pair b /
8, in bits [8(b mod 8) + 7 : 8(b mod 8)] of rd_data.

The read pointer is not checked against the write side. The packetizer must
request exactly ceil(bytes / 8) pairs of every descriptor, in descriptor order,
also for lines with crc_ok low. Pairs of a cut line that were never written
return whatever the macros held.

5. Line-start times
===================

The accept edge inverts the line-start toggle on clk_csi. On clk_mac the
toggle passes u_sync_line_start, and the edge that sees it change takes
ptp_time[63:0] into last_start_time. This is the third clk_mac edge after the
accept edge, or the fourth when the first synchronizer stage resolves late.
ptp_time[31:0] enters the time FIFO at the next edge.

Every accepted line writes exactly one descriptor entry, including a line
that a reset cut (section 8), and exactly one time entry, both in the order of
the accepts. The head load therefore pairs them without a tag.

6. Almost full
==============

On clk_csi the reserved pairs are the committed pair pointer, plus the pairs
of the open line, less the synchronized read pointer. The almost-full level
is registered high when they are 384 pairs (768 words) or more, or when
seven descriptors are held, counting the open line. The line in the head
register and the line that the packetizer holds come on top, so the second
condition is met when the line buffer holds nine lines. It stops short lines
from filling the 8-entry descriptor FIFO behind a line that waits for queue
room, long before the words reach 768. The level reaches clk_mac through
u_sync_almost_full, so almost_full lags the write side by one clk_csi edge
and two to three clk_mac edges, and the read side by the read pointer's
synchronizer as well.

7. Clock-domain crossings
=========================

The crossings are listed below. Each Gray pointer changes by at most one count
per cycle of its own clock, and each is reset on both of its sides from
rst_mac_n only.

========================  ========  ========  ======  ==========================  =============  =============
Signal                    From      To        Width   Method                      Source reset   Reading reset
========================  ========  ========  ======  ==========================  =============  =============
Read pair pointer         clk_pkt   clk_csi   10      Gray, u_sync_read_pair      mac_rst_n      csi_mac_rst_n
Descriptor read pointer   clk_mac   clk_csi   4       Gray, u_sync_desc_read      mac_rst_n      csi_mac_rst_n
Descriptor write pointer  clk_csi   clk_mac   4       Gray, u_sync_desc_write     csi_mac_rst_n  mac_rst_n
Descriptor entries        clk_csi   clk_mac   8 x 33  Flip-flops, read only       none           none
                                                      below the synchronized
                                                      write pointer
Line-start toggle         clk_csi   clk_mac   1       Toggle, u_sync_line_start   csi_mac_rst_n  mac_rst_n
Almost-full level         clk_csi   clk_mac   1       Level, u_sync_almost_full   csi_mac_rst_n  mac_rst_n
========================  ========  ========  ======  ==========================  =============  =============

On the clk_csi side every register of these crossings is on clk_line_write
(section 12). The committed pair pointer does not cross. The read side learns
each line's length from its descriptor.

8. Errors and resets
====================

The effect of each reset is given below.

===============  ============================================================================
Reset            Effect
===============  ============================================================================
rst_csi_n alone  No pointer of this unit is reset. wr_room is low while csi_rst_n is
                 asserted. An open line is closed at the next clk_csi edge as a void entry,
                 which moves no pair pointer. The clk_mac side drops a void entry with its
                 time when it reaches the head, so the packetizer sees no descriptor for
                 it. Lines committed before the reset are still sent.
rst_mac_n        csi_mac_rst_n clears the write side and mac_rst_n the read side, both
                 FIFOs and last_start_time. Every line in the buffer is lost and both sides
                 restart at pair 0.
test_mode        The wrappers disable both macro ports.
===============  ============================================================================

9. Sizes
========

The sizes below follow from the interface limits.

========================  ============  =======================================================
Item                      Size          Derivation
========================  ============  =======================================================
Macros                    2 x 512 x 32  1,024 words as pairs, so the read side takes 8 bytes
                                        per clk_pkt cycle against 2 bytes per clk_csi cycle
                                        written
Pair pointers             10 bits       512 pairs and a wrap bit
Longest line              186 pairs     1,518 - 36 = 1,482 bytes with the shortest IEEE
                                        1722 header, 371 words. Two such lines take 372
                                        pairs, below the almost-full level of 384.
Descriptor FIFO           8 x 33 bits   Descriptor and void bit. With the head register
                                        up to 9 lines wait.
Descriptor pointers       4 bits        8 entries and a wrap bit
Time FIFO                 8 x 32 bits   A line is accepted only while at most 7 entries
                                        are counted, and each time leaves at the head load,
                                        so at most 8 times are waiting
Head register             64 bits       Descriptor and time
========================  ============  =======================================================

Generic synthesis (yosys read_slang and synth -top line_buffer) gives 2,331
cells, of which 951 are flip-flops, and the two macros.

10. Rules for a testbench
=========================

The rules below add to the interface specification and to the packetizer
chapter.

=========================================  ==================================================
Case                                       Rule
=========================================  ==================================================
LINE_BUFFER_FULL                           Counted when the free pairs or the descriptor
                                           entries of section 3 run out. Both are seen on
                                           clk_csi through synchronizers and a register,
                                           so a line can be refused for up to four clk_csi
                                           edges after the room was freed on clk_mac.
Lines waiting with the packetizer stopped  At most 9, fewer when their pairs exceed 512
LINE_TIME_LOW and LINE_TIME_HIGH           last_start_time, taken as in section 5, also for
                                           a line that a reset later cut
desc_time                                  ptp_time[31:0] of the same sample
Void entries                               A line cut by rst_csi_n leaves no descriptor
=========================================  ==================================================

11. Status
==========

The RTL raises no warning of its own under Verilator 5.046 with -Wall and
synthesizes with yosys. It was simulated together with the unpacker in the
unit simulation named in the unpacker chapter, section 10, which read every
pair of every line back through rd_req and checked it, the descriptor fields
and desc_time against the line's header time. A pre-placement timing estimate
(yosys mapping to the slow-corner library, OpenROAD repair_design, ideal
clocks, no wires, the SRAM liberty model) met setup on all clocks and left
0.84 ns on the macro read path of clk_pkt. It is an estimate only. No placed
timing, clock-domain crossing check or top-level testbench has been run on
this unit.

12. Write gate
==============

The write side changes only at edges at which the unpacker drives the write
port, at which a word taken earlier reaches the macros or a line closes, or
at which a read pointer crossing from clk_mac can have moved. u_gate_line_write
opens on the terms below, registered one cycle ahead. Its enable flip-flop
is set by csi_rst_n or csi_mac_rst_n, so the write side is clocked through
either reset and can close an open line at the next edge (section 8).

=============================================  ==============================================
Term of line_write_wake                        Covers
=============================================  ==============================================
unpack_wake                                    wr_start with wr_room, wr_valid, wr_end, which
                                               the unpacker drives only at edges that its own
                                               gate passes
wr_start, wr_valid or wr_end at the port, a    The macro write and the close one edge
macro write, a close or the settle cycle       after a word or the line end is taken, the
pending                                        commit, and the registered free count and
                                               almost-full level after it
read_active synchronized into clk_csi, or      The read pair pointer and the descriptor read
line_write_tail not zero                       pointer (clocks and resets chapter, section
                                               2.4)
=============================================  ==============================================

The port terms are needed because the unpacker's gate need not pass the
edge after the one at which the write side takes a word or the line end,
while the macro write and the close land at that edge. read_active is a
register on clk_mac, high while packetizer_enable is high, while a
descriptor head load is pending or was done in the last cycle, and for three
clk_mac cycles after. The read pair pointer moves only at clk_pkt edges and
the descriptor read pointer only at head loads, so every move is covered.
line_write_tail is an always-on 2-bit count on clk_csi, set to 3 while the
synchronized level is high.

The write side is closed only when the unpacker and the packetizer are both
idle. The packetizer is idle only with no descriptor waiting, so every
committed line has then been read, the buffer is empty, and almost_full is
low. A gate closed in blanking therefore never holds almost_full high or
hides free room. When a packet arrives, the gate opens with the unpacker,
at least seven clk_csi edges before wr_start, and the read pointer
synchronizers have caught up by then, so the room check sees the same free
pairs as with an ungated write side.

13. Waiting lines
=================

A line waits at the head of the line buffer while its stream's queue region
lacks room, and the lines behind it wait too (interface specification, section
6.4). In blanking nothing competes for the lane, so the frame ahead of the
waiting line is sent as soon as its stream's credit has recovered, which takes
up to 1,861,632 / IDLE_SLOPE cycles after that stream's previous frame (shaper
chapter, section 2.1). That is correct for the waiting stream but not for a
line of another stream behind it, which is stamped with its own line start and
would leave late whenever the wait exceeds its presentation offset. With
IDLE_SLOPE = 1 the wait is about 12.5 ms, and the 768-word and nine-line
level is never reached when only one or two lines are behind.

The packetizer therefore drops the waiting line when it has waited longer
than the WAIT_LIMIT register allows and the next line is of another stream
(packetizer chapter, section 3.3). The default of 16,384 cycles (131 us)
is several line times of a usual camera stream, so a stream whose
IDLE_SLOPE carries its own line traffic does not reach it, and it is well
below the usual presentation offsets (2 ms for class A). A stream with
IDLE_SLOPE zero and a negative credit, which is a configuration error, is
bounded in the same way.

While a line waits, pkt_wake holds the packetizer and, through read_active,
the write side clocked. The idle-power figure is taken with the queues
drained, when no line waits.

=============================================================================
Frame queue
=============================================================================

frame_queue holds the packetizer's finished frames until the preemption merge
sends them. It has four 512x64 single-port banks and divides them into one
circular region per stream. A frame becomes visible to the shaper only when
its last word is in its bank, and the merge reads it back one 64-bit word per
request with a fixed latency of three cycles. The per-stream pointers and
counts, the read command register, the return pipeline and the four write
buffers run on clk_queue, which u_gate_queue passes whenever the packetizer,
the merge or a bank needs the queue (section 5.3). Each bank's macro with
its address, data and capture registers runs on its own gated clock,
clk_bank[b].

1. Ports
========

The ports are listed below. All of them are timed by clk_mac.

==================  ====  ==============  ===============================================
Port                Dir   Width           Function
==================  ====  ==============  ===============================================
clk_queue           in    1               Gated clock of the queue's control
clk_bank            in    4               Gated clock of each bank
mac_rst_n           in    1               clk_mac domain reset
test_mode           in    1               Turns the macros off
wr_valid            in    1               Word offered by the packetizer
wr_stream           in    3               Stream of the word, of wr_commit and of wr_abort
wr_data             in    64              Word
wr_ready            out   1               Word taken at an edge with wr_valid
wr_commit           in    1               The offered word is the frame's last
wr_abort            in    1               Discard the stream's uncommitted words
free_words          out   10 per stream   Free words in the stream's region
draining            out   1 per stream    Only the frame being read is in the region
rd_req              in    1               Read the next word of rd_stream
rd_stream           in    3               Stream to read
rd_first            in    1               The read is the control word of a new frame
rd_valid            out   1               rd_data holds a word
rd_data             out   64              Word read
frame_ready         out   1 per stream    A committed frame is waiting to be started
bank_wake           out   4               Wake request to each bank's clock gate
commit_buffered     out   1               A word with wr_commit is taken or in a
                                          write buffer
==================  ====  ==============  ===============================================

2. Regions
==========

2.1 Placement
-------------

Stream s is placed in bank s mod 4. Streams s and s + 4 share a bank when
both exist, and each of them then has 256 words. A stream alone in its bank
has all 512. The lower-numbered stream of a shared bank takes words 0 to 255
and the other takes words 256 to 511. The region of each stream at 4 to 8
streams is given below as its size in words and its first word.

======  ====  ==========  ==========  ==========  ==========  ==========
Stream  Bank  4 streams   5 streams   6 streams   7 streams   8 streams
======  ====  ==========  ==========  ==========  ==========  ==========
0       0     512 at 0    256 at 0    256 at 0    256 at 0    256 at 0
1       1     512 at 0    512 at 0    256 at 0    256 at 0    256 at 0
2       2     512 at 0    512 at 0    512 at 0    256 at 0    256 at 0
3       3     512 at 0    512 at 0    512 at 0    512 at 0    256 at 0
4       0     -           256 at 256  256 at 256  256 at 256  256 at 256
5       1     -           -           256 at 256  256 at 256  256 at 256
6       2     -           -           -           256 at 256  256 at 256
7       3     -           -           -           -           256 at 256
======  ====  ==========  ==========  ==========  ==========  ==========

A frame takes one control word followed by ceil(frame bytes / 8) words. The
largest frame has 1,518 bytes and takes 191 words, so a region of 256 words
holds one largest frame and 65 words of the next, and a region of 512 words
holds two largest frames and 130 words of a third.

2.2 Pointers and counts
-----------------------

Each stream has the registers below. The pointers count modulo the region
size, so they are 8 bits wide in a 256-word region and 9 bits in a 512-word
region, and a word's bank address is its region's first word plus the
pointer.

=================  ======  ==========================================================
Register           Reset   Changes
=================  ======  ==========================================================
write pointer      0       +1 for each word taken, back to the committed pointer on
                           wr_abort
committed pointer  0       Set to the write pointer + 1 when a word is taken with
                           wr_commit
read pointer       0       +1 for each rd_req
free count         region  Region size minus (write pointer - read pointer)
committed free     region  Region size minus (committed pointer - read pointer)
frame count        0       +1 when a frame's last word leaves the write buffer, -1
                           for each rd_first
=================  ======  ==========================================================

The two free counts move by at most one word a cycle, so both are plain
up-down counters. An abort reloads the free count from the committed free
count.

3. Packetizer side
==================

A word is taken at a clk_mac edge at which wr_valid and wr_ready are both
high. It is written at the stream's write pointer through the write buffer of
the stream's bank (section 5). wr_commit marks the last word of a frame and
counts only with a taken word. wr_abort may come in any cycle and applies to
wr_stream. It rewinds the write pointer to the committed pointer, and a word
taken in the same cycle is dropped with the rest, along with its wr_commit.
Words of an aborted frame that are still in the write buffer are written to
the bank anyway, into room that the region no longer counts as used.

The status outputs are defined as follows. Each is valid in the cycle after
the edge at which its inputs changed.

============  ==================================================================
Output        Value
============  ==================================================================
wr_ready      The write buffer of bank wr_stream mod 4 holds fewer than two
              words, and the free count of wr_stream is not zero
free_words    The free count, which includes words taken but not yet committed
draining      frame_ready is low, no word with wr_commit is in the bank's write
              buffer, and the committed pointer differs from the read pointer
============  ==================================================================

draining is therefore high exactly while the only committed frame in the
region is one that the merge has started and not finished. The packetizer may
then start a frame that does not fit yet, and it will be stalled by wr_ready
until the merge's reads free the room. wr_ready depends on registered state
and on wr_stream only, and a stream number at or above STREAMS is never
ready.

4. Merge side
=============

rd_req reads the next word of rd_stream and advances its read pointer.
rd_first must be high with the read of each frame's control word, and it
decrements the frame count. frame_ready[s] is high while the frame count is
not zero. The count rises at the edge at which the frame's last word leaves
the write buffer for the bank's address register, which is one or more cycles
after the packetizer's wr_commit.

A read taken at edge k returns its word with rd_valid after edge k + 3, in
request order, whatever the other banks do. rd_data is the capture register
of the bank of that read. The merge must read only words of committed frames,
each frame in order from its control word, and must not read past a frame's
last word.

5. Bank pipeline
================

5.1 Read priority and the write buffer
--------------------------------------

Each bank has a two-word write buffer on clk_queue, which holds for
each word its bank address, its data, its wr_commit flag and which of the
bank's two streams it belongs to. At every edge the bank's address register
takes the read command if it names this bank, and otherwise the buffer's
oldest word. Reads never wait, so their latency is fixed, and a buffered word
goes in the first cycle without a read of its bank.

When one stream is written while its bank is read, the bank is asked for one
write a cycle by the packetizer and one read every 8 cycles by the merge,
which sends one byte a cycle, or 1.125 accesses a cycle. The buffer absorbs a
read in each run of writes, and during a run of reads it fills after two words
and wr_ready falls. The packetizer is then stalled for about one cycle in
eight while it writes into a bank that is being read at the line rate. This
answers finding DR-10 of the design review.

The ordering gives two guarantees. A word that is still in the buffer is
never read, because frame_ready rises only when the frame's last word has
left the buffer, and the merge's first read reaches the macro at least two
edges later. Room freed by a read is never written before the read is done.
The read pointer advances at the request edge k, and a word taken into that
room at edge k + 1 at the earliest reaches the address register at edge
k + 2 and the macro at edge k + 3, while the read used the macro at edge
k + 2.

5.2 Gate enable
---------------

clock_control registers bank_wake[b] on the ungated clk_mac and lets the
next edge of clk_bank[b] through, so bank_wake[b] high in the cycle that ends
at edge e - 1 opens edge e. bank_wake[b] is the OR of the terms below, each
of which is queue state or a request from a running unit.

==========================================  ===================================
Term of bank_wake[b]                        Edge it opens (request at edge k)
==========================================  ===================================
rd_req with rd_stream in bank b             k + 1, address register
Read command register names bank b          k + 2, macro read
A word taken for bank b                     k + 1, address register
Write buffer of bank b not empty            every edge until the word's macro
                                            write
Access in the address register of bank b    k + 3, capture register
==========================================  ===================================

The copy of the access flag on clk_queue follows the gated enable register
exactly, because every edge that loads an access also passes both gates. A read
taken at edge k therefore moves through the bank as given below.

======  ======================================  =================================
Edge    clk_queue logic                         Bank b, gated
======  ======================================  =================================
k       Read command register loaded, read      -
        pointer advanced
k + 1   Access flag set                         Address register loaded
k + 2   -                                       Macro reads
k + 3   rd_valid high, rd_data selected         Capture register loaded
======  ======================================  =================================

An isolated read or write therefore clocks its bank for exactly three edges,
and the bank's clock is stopped otherwise. This answers finding DR-1 of the
design review, in which the gate passed only the macro's edge. The last edge
before the clock stops always loads a cleared enable register, so the macro
is never accessed twice by one request.

Between the macro and its capture register there is nothing but wire. The
capture register has no enable and no reset, and loads at every passing edge.
The macro holds its output between reads, so a reload after a write or an idle
edge keeps the same word. The budget of this path is given in section 5 of the
specification.

5.3 Queue gate
--------------

The queue's own state changes only at edges that take a word or an abort
from the packetizer, take a read from the merge, or move a word or a read
through a bank. u_gate_queue therefore opens on the OR of the wakes of
those regions, registered one cycle ahead like them.

============================  ================================================
Term of queue_wake            Covers
============================  ================================================
pkt_wake                      wr_valid, wr_commit, wr_abort and the
                              packetizer's reads of free_words and draining
egress_wake                   rd_req, rd_first and the return to rd_valid
Any bank_wake[b]              Write buffer words waiting for their bank, reads
                              and accesses in flight
============================  ================================================

Each term reaches the queue's enable flip-flop in the same cycle as the
region's own enable flip-flop, so clk_queue passes every edge that
clk_pkt, clk_egress or any clk_bank[b] passes. Between those edges nothing
in the queue changes, and free_words, draining, frame_ready and
commit_buffered hold their values for the units that read them while the
queue is gated. frame_ready and commit_buffered feed the egress and credit
wakes (shaper chapter, section 4).

6. Reset
========

mac_rst_n clears every pointer and count, the write buffers, the read command
register and the return pipeline, so the queue is empty. It sets the enable
flip-flops of the bank gates and of the queue gate to 1, so the queue and the
banks are clocked through the reset. The contents of the macros are kept but
can no longer be reached. The data, address and capture registers have no
reset, because an enable or valid flag qualifies each of them.

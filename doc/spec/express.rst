=============================================================================
Express ingress
=============================================================================

express_ingress is the AXI4-Stream slave for express frames from the control
processor. It writes their words into the 256x32 express queue (u_queue),
records the end of each frame in a descriptor FIFO, and lets the preemption
merge read a frame as soon as its first word is in the queue. The unit is on
the always-on clk_mac. The port rules seen by the source are those of section
7 of the interface specification.

1. Ports
========

The ports are listed below. The exp ports face the source and the x ports
face the merge.

=============  ====  =====  ==================================================
Port           Dir   Width  Function
=============  ====  =====  ==================================================
clk_mac        in    1      Always-on clock
mac_rst_n      in    1      clk_mac domain reset
mac_all_rst_n  in    1      Low while all three reset ports were low
test_mode      in    1      Turns the macro off
exp_tdata      in    32     Word
exp_tkeep      in    4      Byte qualifiers
exp_tlast      in    1      Last word of a frame
exp_tvalid     in    1      Word valid
exp_tready     out   1      Registered ready
x_pending      out   1      A frame's first word is queued and not yet read
x_avail        out   9      Words in the macro and not yet read
x_rd_req       in    1      Read the next word
x_rd_data      out   32     Word, two cycles after x_rd_req
x_rd_keep      out   4      Byte qualifiers of that word
x_rd_last      out   1      That word is the frame's last
x_abort        in    1      Underrun, drop the rest of the current frame
=============  ====  =====  ==================================================

2. Queue
========

2.1 Writes and reads
--------------------

A word taken from the source goes into a two-word write buffer and from there
into the macro's address and data registers in the first cycle without a
read. A read from the merge always takes the macro in its own cycle, so read
data returns with a fixed latency. Only the data is stored in the macro. The
keep of a frame's last word and the position of that word come from the
descriptor FIFO, and every other word has all four bytes valid.

The queue is tracked by the registers below. The pointers count modulo 256.

===============  ===========================================================
Register         Changes
===============  ===========================================================
write pointer    +1 for each word stored
written pointer  +1 when a word moves from the buffer into the macro
                 registers
read pointer     +1 for each read, + the words skipped in a cycle
used             Words stored and not yet read or skipped, 0 to 256
avail            Words in the macro and not yet read or skipped, 0 to 256
===============  ===========================================================

The descriptor FIFO has four entries. One is pushed when a word with
exp_tlast is stored, holding that word's address and exp_tkeep, and the head
is popped when the read pointer passes that address.

2.2 Ready
---------

exp_tready is a register. It is high after edge e when all of the
following hold:

* mac_rst_n is released
* the write buffer will hold at most one word after edge e
* used was at most 254 before edge e
* fewer than three descriptors were held before edge e

The conditions on used and on the descriptors are taken before edge e, so
they leave room for a word taken at edge e and another at edge e + 1. The
buffer condition already counts the word taken at edge e. exp_tready also falls
while three complete frames wait in the queue. This cannot stall a frame that
is being sent, because the frames ahead of an incomplete frame have all been
read.

3. Merge side
=============

3.1 Timing
----------

The events of a frame are given below, from the handshake of its first word
at edge 0.

=====================  =====================================================
Edge                   Event
=====================  =====================================================
0                      First word taken into the write buffer
0                      x_pending high after this edge
1 or later             Word in the macro registers, counted in x_avail
k                      x_rd_req taken, read address registered, read pointer
                       advanced
k + 1                  Macro reads
k + 2                  x_rd_data, x_rd_keep and x_rd_last valid after this
                       edge, until edge k + 3
=====================  =====================================================

x_pending is high while the read pointer is at the start of a frame and used
is not zero. A word can be read from the cycle after it enters the macro
registers, and the write buffer delays that entry only in cycles with a read.

3.2 Read return registers
-------------------------

The macro's capture register and the three-stage keep and last flags load
only while a read is in flight. A two-stage record of x_rd_req on the
ungated clk_mac marks the reads one and two edges old. For a read taken at
edge k, stage 0 of the flags loads at edge k, stage 1 at k + 1, and stage 2
and the capture register at k + 2. All 15 flags load together on one
enable, x_rd_req or either record bit, and shift as one pipeline, so that
synthesis gates them as one group (the clock trunk chapter gates only
groups of eight or more flip-flops on one enable). The 32-bit capture
register loads on the second record bit. In blanking these 47 flip-flops
therefore stop and only their two gates' clock pins run. The capture
register's gate sits on the macro's leaf driver, and nothing but wire lies
between the macro output and the capture register. The outputs hold their
last values between reads, and the merge reads them only in the cycle in
which its own record of the read says that a word returns. The rest of the
unit, the macro included, stays on the ungated clk_mac, so that a word
offered while the egress clock is stopped is taken, stored and seen on
x_pending as before.

3.3 Rules for the merge
-----------------------

The merge must raise x_rd_req only while x_avail is not zero and not in the
same cycle as x_abort. It reads one frame's words in order, and after the
word returned with x_rd_last it starts the next frame only when x_pending is
high.

4. Underrun
===========

The merge raises x_abort for one cycle at an underrun (preemption merge
chapter, Underrun). From the next edge the ingress skips the rest of that
frame. In each cycle its read pointer passes every word of the frame in the
macro, and the frame's last word at the edge at which that word moves from
the write buffer into the macro, when every earlier word has been passed.
The source keeps sending the frame meanwhile, and its words are taken
normally. x_avail reads zero and x_pending is low until the last word is
passed, so the merge sees the next frame only after the whole aborted frame
is gone. With one word taken per cycle, the last word is passed at the edge
after it is taken, so a next frame whose first word follows at once sees
x_pending rise at the edge that takes that word, as on an empty queue. Data
of reads taken before x_abort still returns. The merge ends the frame on the byte
lane and counts it (preemption merge chapter).

5. Resets
=========

An in-frame bit is set when a word without exp_tlast is taken and cleared
when a word with exp_tlast is taken. It is reset only by mac_all_rst_n, so
it survives a reset of clk_mac alone. The effects of the resets are given
below.

================  ==========================================================
Reset             Effect
================  ==========================================================
mac_rst_n alone   Queue, pointers, descriptors and reader state cleared.
                  exp_tready is low from the edge at which the reset takes
                  effect. If the in-frame bit is set at the first edge after
                  the release, the words up to and including the next
                  exp_tlast are taken and dropped without being stored
mac_all_rst_n     The in-frame bit is cleared, so the first word taken after
                  the release starts a frame
================  ==========================================================

exp_tready rises at the first edge after the release of mac_rst_n, so the
first word can be taken at the second edge.

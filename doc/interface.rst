=============================================================================
Cadair-CTB interface specification
=============================================================================

Cadair-CTB takes pixel lines from a two-lane CSI-2 receiver, builds one
Ethernet frame from each line, queues the frames per stream, shapes them with
a credit-based shaper per stream, merges express frames by frame preemption
and drives the 1000BASE-T1 PCS one byte per clk_mac cycle. Every number that a
testbench needs at the ports and registers of the block ``ctb`` is stated here
once. The top-level parameter ``STREAMS`` sets the number of streams (8 in the
product, 4 to 8 accepted).

1. Ports
========

1.1 Port list
-------------

The ports are listed below by interface. Each group's name prefix is fixed.

=====================  =====  ===========  ==========================================
Port                   Dir    Clock        Function
=====================  =====  ===========  ==========================================
clk_mac                in     -            Core and PCS clock, 125 MHz
clk_csi                in     -            D-PHY byte clock, 100 MHz
clk_rx                 in     -            Receive MAC clock, 125 MHz +-100 ppm
rst_mac_n              in     async        clk_mac domain reset, active low
rst_csi_n              in     async        clk_csi domain reset, active low
rst_rx_n               in     async        clk_rx domain reset, active low
pcs_txd[7:0]           out    clk_mac      Transmit byte
pcs_tx_en              out    clk_mac      Transmit enable
pcs_tx_er              out    clk_mac      Transmit error
pcs_tx_hold            in     clk_mac      Hold request from the PCS
ppi_data[15:0]         in     clk_csi      Lane 1 in [15:8], lane 0 in [7:0]
ppi_valid[1:0]         in     clk_csi      Byte valid, per lane
ppi_active[1:0]        in     clk_csi      High-speed burst active, per lane
ppi_sync[1:0]          in     clk_csi      First byte of a burst, per lane
exp_tdata[31:0]        in     clk_mac      Express AXI4-Stream data
exp_tkeep[3:0]         in     clk_mac      Byte qualifiers
exp_tlast              in     clk_mac      Last word of a frame
exp_tvalid             in     clk_mac      Word valid
exp_tready             out    clk_mac      Word accepted, from registered state only
ptp_time[63:0]         in     clk_mac      gPTP time in nanoseconds
sts_addr[5:0]          in     clk_mac      Status read address
sts_rdata[31:0]        out    clk_mac      Status read data, registered
cfg_rxd[7:0]           in     clk_rx       Receive byte
cfg_rx_dv              in     clk_rx       Receive data valid
cfg_rx_er              in     clk_rx       Receive error
scan_in[7:0]           in     clk_*        Scan chain inputs
scan_out[7:0]          out    clk_*        Scan chain outputs
scan_en                in     static       Scan shift enable
test_mode              in     static       Test mode
=====================  =====  ===========  ==========================================

1.2 Clocks and resets
---------------------

The three clocks are asynchronous to each other. Each domain has its own reset
port. A reset port is synchronized into its domain on both edges, so that
every flip-flop of the domain is cleared at one clock edge, two to three edges
after the port falls, and released two to three edges after it rises. The
clock of a domain must run while its reset is asserted. clk_csi and clk_rx
must also run while rst_mac_n is asserted. In test mode the synchronizers are
bypassed.

clk_csi may stop between bursts from the 8th edge after the one that samples
a burst's last byte, and clk_rx between frames from the 8th edge after the
one that samples the last FCS byte. No line or frame is then lost, and the
line's start event, LINE_TIME and presentation time are exact. A line is
passed to the packetizer once its descriptor is written, at the 11th clk_csi
edge after that byte with both lanes aligned and up to the 13th with lane
skew or a late fall of ppi_active. A line whose clk_csi stops earlier waits
in the line buffer until clk_csi runs again.

The effects of a reset of one domain alone are given in the table below.

=============  ====================================================================
Reset          Effect
=============  ====================================================================
rst_mac_n      All clk_mac logic is reset: registers return to their reset values,
               the queues empty, credits return to zero, the template keeps its
               contents but every stream is disabled. pcs_tx_en falls at the edge
               at which the synchronized reset takes effect, so a frame on the wire
               is truncated without a valid FCS. exp_tready is low from that edge
               until the reset has been released. The reset is also synchronized
               into clk_csi and clk_rx, where it flushes the line buffer's write
               side and the command FIFO's write side: the unpacker drops its
               packet and ignores the PPI until the CSI-side map is reloaded, and
               the configuration receiver drops its frame. The event counters of
               all domains are cleared.
rst_csi_n      The unpacker is reset and drops the packet in progress. A line whose
               descriptor was already written to the line buffer is still sent. The
               CSI-side copy of the stream map is cleared, and the PPI is ignored
               until it has been reloaded from clk_mac, which happens without
               software action within 20 clk_mac cycles of the release. Counters
               keep their values.
rst_rx_n       The configuration receiver is reset and drops the frame in progress
               without counting it. Commands of frames that were committed before
               the reset still apply, and the registers keep their values.
=============  ====================================================================

No port accepts a transfer while the logic behind it is in reset. exp_tready
is low, and the PPI and the configuration byte stream are ignored.

A reset port must stay low for at least four cycles of its own clock, and
after power-up all three must be low together for at least four cycles of the
slowest clock. rst_mac_n also resets the configuration receiver, so that no
part of a frame cut by it is applied. A configuration frame whose cfg_rx_dv
is first sampled high before the clk_rx edge at which the receiver is
released, the second or third after rst_rx_n rises, is ignored. One first
sampled high at that edge or later is received.

2. Configuration frames
=======================

2.1 Frame format
----------------

Configuration arrives as Ethernet frames on the configuration byte stream, in
GMII receive format. cfg_rx_dv is high from the first preamble byte to the last
FCS byte. The frame starts with preamble bytes (0x55) and the start frame
delimiter (0xD5). The fields after the delimiter are listed below.

========  =========  =========================================================
Offset    Bytes      Field
========  =========  =========================================================
0         6          Destination address, must be 02-43-54-42-00-01
6         6          Source address, any
12        2          EtherType, must be 0x88B5
14        2          Command count N, most significant byte first
16        10 x N     Commands
16+10N    any        Padding, ignored
end - 4   4          FCS (IEEE 802.3 CRC-32)
========  =========  =========================================================

A command holds a kind byte, an address byte and eight data bytes d0 to d7,
which form data[63:0] = {d7, d6, ..., d0}, with d0 sent first. The command
kinds are listed below.

=====  ===================  ===========================================
Kind   Meaning              Address
=====  ===================  ===========================================
0x01   Register write       Register address (section 3), data[31:0]
0x02   Template write       Template word 0 to 63 (stream x 8 + word)
other  No operation         -
=====  ===================  ===========================================

2.2 Acceptance
--------------

A frame is applied only when all of the following hold: the destination
address and EtherType match, cfg_rx_er is never high while cfg_rx_dv is high,
the FCS is good, N is at most 8, and the frame is long enough to hold its N
commands and FCS. Otherwise it is dropped whole and counted in
CONFIG_DROPPED. A frame with a wrong destination address or EtherType is
ignored and not counted. An applied frame is counted in CONFIG_APPLIED.

The commands of an applied frame take effect in order. Two writes to one
register in one frame leave the later value. The template writes of one frame
are written as a group. The packetizer never reads the header of a stream
while a group that writes that stream's template is being applied, so every
header is built wholly from the old or wholly from the new template. Register
and template writes take effect from the next line that the packetizer
starts. Commands are applied within 40 clk_mac cycles of the frame's last FCS
byte, when nothing else is pending.

The command FIFO holds 16 commands. When a frame arrives while the FIFO is
too full for it, the frame is dropped and counted in CONFIG_DROPPED. The
sender must leave 2 us between configuration frames to avoid this.

3. Registers
============

3.1 Register map
----------------

Registers are written by configuration frames and read through the status
port (section 4). All reset to zero except WAIT_LIMIT. Per-stream registers
of streams at and above ``STREAMS`` ignore writes and read as zero.

=================  ===========  =====================================================
Address            Name         Fields
=================  ===========  =====================================================
0x00 + 4s          STREAM_CTRL  [0] enable, [1] format (0 IEEE 1722, 1 RFC 4175),
                                [2] VLAN tag present, [9:8] virtual channel,
                                [21:16] data type, [30:24] header length in bytes
0x01 + 4s          IDLE_SLOPE   [9:0] idle slope in 1/1024 of the line rate
0x02 + 4s          PRES_OFFSET  [31:0] presentation offset in nanoseconds
0x03 + 4s          reserved     reads zero
0x20               MAC_CTRL     [0] preemption enable, [2:1] addFragSize
0x21               WAIT_LIMIT   [15:0] longest wait of a line for queue room while a
                                line of another stream is behind it, in units of
                                1,024 cycles, 0 for no limit, reset value 16
=================  ===========  =====================================================

The header length must be at least the end of the last stamped field (section
5.2) and at most 64. A stream with format 1 must have the VLAN bit clear.

3.2 Stream map
--------------

The unpacker maps a long packet to the lowest-numbered enabled stream whose
virtual channel and data type match. The map (enable, virtual channel, data
type, format, header length) is copied to clk_csi after each STREAM_CTRL
write and after each reset. A line that starts while the copy is under way
can be mapped by either the old or the new map.

The unpacker packs a line (section 6.3) and checks its size (section 6.2)
with the format and header length of the map that it was mapped by, and
these govern the line to its last byte. The packetizer loads the stream's
settings four cycles before it starts the line. If STREAM_CTRL then holds
another format or header length, the line is dropped and counted in
LINES_DROPPED, and if the stream is disabled, the line is discarded without
a count. A frame's header, stamps and payload therefore follow one format
and one header length. For a STREAM_CTRL write applied while a line waits
in the line buffer the order is free, and the line is either built with the
settings loaded or dropped as above.

4. Status port
==============

4.1 Read timing and address map
-------------------------------

The status port is a registered read port with a latency of two cycles.
sts_addr is registered at clk_mac edge k, and sts_rdata after edge k + 1
holds the value that the addressed register had just before edge k + 1. An
event counted at edge k + 1 is therefore seen by a read whose address is
registered at edge k + 1 or later. Counters are 32 bits and wrap. Counters of
streams at and above ``STREAMS`` read zero.

============  ==================  =============================================
Address       Name                Content
============  ==================  =============================================
0x00 + s      FRAMES_SENT         Stream frames sent whole (last fragment sent)
0x08 + s      LINES_DROPPED       Lines dropped by the packetizer (sections
                                  3.2 and 6.4)
0x10          ECC_CORRECTED       Packet headers with a corrected bit
0x11          ECC_ERRORS          Packet headers dropped for an ECC error
0x12          CRC_ERRORS          Long packets with a CRC error (line skipped)
0x13          OVERSIZE_LINES      Lines whose frame would exceed 1,522 bytes
0x14          LINE_BUFFER_FULL    Lines dropped for lack of line buffer room
0x15          UNMAPPED_PACKETS    Long packets that matched no stream
0x16          CONFIG_APPLIED      Configuration frames applied
0x17          CONFIG_DROPPED      Configuration frames dropped
0x18          EXPRESS_SENT        Express frames sent
0x19          EXPRESS_UNDERRUNS   Express frames ended by an underrun
0x1A          PREEMPTIONS         Stream frames preempted (per interruption)
0x1B          WAIT_LIMIT          Defined fields as written, other bits zero
0x1C          LINE_TIME_LOW       ptp_time[31:0] at the last accepted line start
0x1D          LINE_TIME_HIGH      ptp_time[63:32] at the same event
0x1E          MAC_CTRL            Defined fields as written, other bits zero
0x1F          STATUS              [0] CSI-side map valid (synchronized),
                                  [8 + s] stream s queued, [16] express
                                  queued (section 4.2)
0x20 + a      register a          Register a (0x00 to 0x1F), defined fields as
                                  written, other bits zero
============  ==================  =============================================

The CSI-side counters (0x10 to 0x15) and CONFIG_DROPPED count in their own
domains and cross to clk_mac as Gray codes, so a read can lag an event by up
to four clk_mac cycles.

4.2 STATUS queue bits
---------------------

The queue bits of STATUS let software see that a stream's queue has drained
before it disables the stream or changes its template. The bits show the
frame queue and the express queue only. A line that the unpacker has
accepted and that is still in the line buffer, waits for queue room or is
being packetized sets no bit, so a zero read shows that no frame of the
stream is queued, not that no line of it is still to come. Such a line is
built with the settings in force when the packetizer starts it (section 8),
dropped if its format or header length has changed, or discarded if its
stream has been disabled (section 3.2).

=====  ==============  ======================================================
Bit    Field           Set while
=====  ==============  ======================================================
0      Map valid       The CSI-side map is valid (synchronized), as before
8 + s  Stream queued   Stream s has a frame of which the frame queue has
                       taken at least one word and which has not been sent
                       whole
16     Express queued  The express queue holds at least one word
=====  ==============  ======================================================

Bits 8 + s of streams at and above ``STREAMS`` read zero, as do bits 1 to 7
and 17 to 31. A build with ``STREAMS`` = 4 therefore has bits 0, 8 to 11 and
16, and its bits 12 to 15 read zero.

A word counts as written when the frame queue takes it from the packetizer
into its bank's write buffer, not when it reaches the macro. That edge
changes the stream's free count in the queue, while the macro write comes
one or more bank edges later and is not recorded per stream. A frame is sent
whole at the edge at which FRAMES_SENT counts it, which is the edge after
the one that puts the second-to-last FCS byte of its final fragment on the
lane. With pcs_tx_hold low at the edge before, this is the edge that puts the
last FCS byte on the lane. Otherwise the count comes first and the last byte
follows at the next edge at which the lane advances. A line that waits in
the line buffer or for queue room has no word in the queue and does not set
its stream's bit.

The events that change bit 8 + s are given below. A change at edge k is seen
by a read whose address is registered at edge k or later, as for a counter.

=========================================  ==============  =====================
Event of stream s                          Edge            Bit 8 + s after it
=========================================  ==============  =====================
The queue takes the first word of a        The take        Set
frame (its control word)
A frame is sent whole                      FRAMES_SENT     Clear, unless another
                                           count           frame of the stream
                                                           holds it set
A frame is preempted                       PREEMPTIONS     Unchanged until the
                                           count           final fragment is
                                                           counted
A line is abandoned after the queue        LINES_DROPPED   Clear, unless another
took some of its words                     count           frame holds it set
A line is skipped, dropped or abandoned    -               Unchanged
before its first word is taken
=========================================  ==============  =====================

The packetizer's abandon (section 6.4) is the only event that removes a
partly written frame, and it removes the words already taken at the edge at
which LINES_DROPPED counts the line. rst_csi_n alone does not touch the
queue, because a line cut by it never reaches the packetizer and a line
whose descriptor was written before it is written and sent whole. A frame
that the merge has read from the queue but not yet sent whole keeps the bit
set, and so does a preempted frame through the express frames between its
fragments. A stream whose IDLE_SLOPE is zero stops once its credit is below
zero (section 5.3), so software that stops a stream clears IDLE_SLOPE only
after bit 8 + s has read zero.

Bit 16 follows the express queue's fill level directly. A change of the
queue at edge k is seen by a read whose address is registered at edge k or
later, as for bit 8 + s. A word enters the queue at its handshake, unless it is
discarded after rst_mac_n alone (section 7), and leaves it at the edge at
which the merge reads it or the ingress passes it after an underrun. A
word taken at the edge at which the last word leaves keeps the bit set. The
bit clears when the queue is empty, which comes before the last bytes of the
frame are on the lane. While the express source offers a word (exp_tvalid
high) or the queue holds one, the status gate is open for the next edge, so
that a read whose address stays at 0x1F follows the bit.

With the lane not held and the source keeping to the rule of section 7, the
merge reads word j of a frame (j of 2 or more) at edge p + 4j + 3, with p and
the word numbers as in section 7. A frame of n words (n of 3 or more) queued
alone therefore clears bit 16 at edge p + 4n - 1, at which its last word is
read. After an underrun counted in EXPRESS_UNDERRUNS at edge c, the
ingress skips the rest of the frame. At one edge between c + 1 and c + 4 it
passes every word of the frame then in the queue's macro. A word taken later
is passed no earlier than the second edge after its handshake, and the word
with tlast at the edge after its handshake when no other word waits before
it. Bit 16 therefore stays set while the source delivers the rest one word
per cycle, and clears at the edge that passes the word with tlast, unless a
word of a later frame has been taken. The words discarded after rst_mac_n alone, up to and including
the first tlast, never set it.

4.3 STATUS queue bits under resets and gates
--------------------------------------------

The effect on STATUS of a reset of one domain alone is given below.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
rst_mac_n      sts_rdata and all bits are cleared at the edge at which the
               reset takes effect, and the queued frames are lost (section
               1.2). Bit 0 rises again once the map has been reloaded.
rst_csi_n      Bits 8 + s and 16 are unchanged. Bit 0 falls and rises again
               once the map has been reloaded.
rst_rx_n       No bit changes.
=============  ==============================================================

Let edge r be the first clk_mac edge at which the clk_mac logic is out of
reset, two to three edges after rst_mac_n rises (section 1.2). The read
address register restarts at 0x00, whose counter is zero, so sts_rdata reads
zero up to edge r + 1 whatever sts_addr holds. The first address that counts
is the one registered at edge r, and its data follows after edge r + 1. A
read of STATUS registered at edge r or r + 1 returns zero in bits 8 + s,
since the queues are empty and no stream frame can reach the queue that
early. Bit 16 follows section 4.2 from edge r on. It stays zero through the
words that are discarded when the source was inside a frame at the reset,
while a word taken at edge r from a source that was between frames, which
section 8 allows, is seen by a read registered at edge r.

A change of the read address opens the status gate for one edge through the
address compare, as for any other address, because the read data register
is clocked behind it. This cannot be avoided without moving the read
register to the always-on clock, so reads in blanking add the status
region's clock power for those edges. The idle power check measures a
blanking window that holds a STATUS read. Software that polls in blanking
must keep the address held at 0x1F between polls, since every change of the
address opens the gate again. A read must open no gate other than the
status gate, because the idle power limit (project checks chapter, section
4.3) relies on the others staying closed in blanking. Bits 8 + s come from the stream's free count in the
frame queue and the frame state of the merge, both behind gates. Those
registers hold while their gates are closed and change only at edges that
the packetizer or egress gate passes, and the status gate passes the edge
after each of them. Bit 16 comes from the express ingress on the ungated
clk_mac. A read therefore returns the bits of section 4.2 whether the gates
are open or closed, and no gate other than the status gate is opened for it.
A read whose address stays at 0x1F follows the bits by the same rule. In
blanking, with the queues drained, bits 8 + s and 16 read zero.

The outcome where two events on one bit meet at one edge is given below. A
read and a change at one edge are covered in section 8.

==============================================  ================================
Case at one edge                                Outcome
==============================================  ================================
First word of a frame taken and the stream's    Bit 8 + s stays set
last frame counted in FRAMES_SENT
Abandon of a partly written frame and a         Bit 8 + s clears at that edge
FRAMES_SENT count of the same stream, nothing
else queued
Express word taken and the last word read or    Bit 16 stays set
passed after an underrun
rst_mac_n and any event                         All bits are cleared
==============================================  ================================

5. Frames on the byte lane
==========================

5.1 Stream frames
-----------------

Each accepted CSI-2 long packet (a line) becomes one frame. The frame bytes,
from the destination address to the end of the payload, are the stream's
header of ``header length`` bytes taken from its template and stamped as in
section 5.2, followed by the line's payload bytes as packed in section 6.3.
The merge adds the preamble, padding to 60 bytes and the FCS. The template
of stream s is template words 8s to 8s + 7. Header byte j is bits
[8(j mod 8) + 7 : 8(j mod 8)] of word 8s + j/8.

5.2 Stamped fields
------------------

The packetizer overwrites the header bytes below. E is 14, or 18 when the
stream's VLAN bit is set. Multi-byte fields are sent most significant byte
first. The presentation time is ptp_time[31:0] sampled at the line-start
event (section 6.2) plus the stream's PRES_OFFSET, modulo 2^32. Each stream
has a 32-bit sequence counter, which starts at zero and counts frames that
the packetizer completes.

In the IEEE 1722 format (format 0), the AVTP common stream header starts at
byte E. Its stamped fields are listed below.

============  =====  ======================================================
Bytes         Size   Value
============  =====  ======================================================
E + 2         1      sequence_num, sequence counter [7:0]
E + 12        4      avtp_timestamp, presentation time
E + 20        2      stream_data_length, payload bytes
============  =====  ======================================================

In the RFC 4175 format (format 1), the IPv4, UDP and RTP headers start at
bytes 14, 34 and 42. Their stamped fields are listed below.

============  =====  ======================================================
Bytes         Size   Value
============  =====  ======================================================
16            2      IPv4 total length, frame bytes - 14
24            2      IPv4 header checksum, over bytes 14 to 33 as stamped
38            2      UDP length, frame bytes - 34
40            2      UDP checksum, zero
44            2      RTP sequence number, sequence counter [15:0]
46            4      RTP timestamp, presentation time
54            2      Extended sequence number, sequence counter [31:16]
56            2      SRD length, payload bytes
58            2      F = 0 and SRD row number, line number [14:0]
60            2      C = 0 and SRD offset, zero
============  =====  ======================================================

The IPv4 header checksum is the ones' complement of the ones' complement sum
of the ten 16-bit words of bytes 14 to 33, with the checksum field taken as
zero and the total length as stamped.

5.3 Pick and shaping
--------------------

Each stream has a credit-based shaper as in IEEE 802.1Q clause 8.6.8.2, with
the send slope equal to the idle slope minus the line rate. The credit is a
24-bit signed count in 1/1024 of a byte. In every clk_mac cycle each stream's
credit changes as follows.

=========================================================  ==================
Condition                                                  Credit change
=========================================================  ==================
A byte of the stream's frame is sent in this cycle         + IDLE_SLOPE - 1024
Otherwise, a frame of the stream is queued or in progress  + IDLE_SLOPE
Otherwise, credit below zero                               + IDLE_SLOPE, at most to zero
Otherwise                                                  set to zero
=========================================================  ==================

Preamble, delimiter, padding, FCS and mCRC bytes of a stream's frame or
fragment count as its bytes. The credit saturates at the 24-bit limits. A
stream is eligible when it has a complete frame queued and its credit is zero
or more. When the merge is free, the lowest-numbered eligible stream is
picked. A stream whose IDLE_SLOPE is zero is never eligible once its credit
falls below zero.

The credits follow the table in every cycle. The pick is made on the egress
clock, which stops when no frame is queued or in progress and the lane is
idle, also while credits are below zero. In the cycle in which a frame
becomes queued after such a stop no pick is made, so the first pick comes
one cycle later than the table alone gives.

5.4 Express frames and preemption
---------------------------------

The merge and its byte lane are specified in the preemption merge chapter of
the specification (wire format, SMD and fragment counts, mCRC, minimum
fragment sizes, IPG, padding, pcs_tx_hold and underrun).

5.5 Byte lane timing
--------------------

The lane advances at edge k + 1 only if pcs_tx_hold was low at edge k.
When it does not advance, pcs_txd, pcs_tx_en and pcs_tx_er keep their
values, and the repeated byte counts once. A monitor therefore takes the lane
at edge k + 1 when pcs_tx_hold was low at edge k.

With queues backlogged and no express traffic, 1,518-byte frames start every
1,538 cycles: 8 bytes of preamble and delimiter, 1,518 frame bytes and 12
bytes of inter-packet gap. On an idle link, the first preamble byte of an
express frame is on the lane within 6 cycles of the handshake of its first
word, also when the frame follows one ended by an underrun.

6. CSI-2 input
==============

6.1 PPI and packets
-------------------

Each lane presents one byte per clk_csi cycle with ppi_valid high, inside a
burst in which ppi_active is high. ppi_sync is high with the first byte of the
burst. The two lanes' bursts may start up to 3 cycles apart. Byte k of a
burst is on lane k mod 2. A burst carries exactly one packet, and bytes after
the packet's end are ignored. Bursts must be separated by at least 16 clk_csi
cycles with ppi_active low on both lanes.

A packet starts with a 4-byte header: data identifier (virtual channel in
[7:6], data type in [5:0]), word count (least significant byte first) and ECC
(6 bits in [5:0], as in MIPI CSI-2 section 9.5). A long packet (data type
0x10 and above) carries word count payload bytes and a CRC-16 (polynomial
x^16 + x^12 + x^5 + 1, seed 0xFFFF, bits least significant first, sent least
significant byte first). A short packet has no payload.

6.2 Header and line handling
----------------------------

A header with one bit in error is corrected and counted in ECC_CORRECTED. A
header with more bits in error is dropped with its packet and counted in
ECC_ERRORS. Of the short packets, frame start (0x00) clears the virtual
channel's line counter and marks its next line as the first of a frame. Frame
end (0x01), line start (0x02), line end (0x03) and other short packets are
ignored.

Any long data type can be mapped to a stream. The product uses RAW8 (0x2A),
RAW10 (0x2B), RAW12 (0x2C), YUV422 8-bit (0x1E) and RGB888 (0x24), and only
RAW10 and RAW12 are repacked (section 6.3). A long packet is handled in this
order, at its header.

1. With no matching stream it is dropped and counted in UNMAPPED_PACKETS.
2. If header length + word count + 4 exceeds 1,522, it is dropped and counted
   in OVERSIZE_LINES.
3. If the line buffer lacks room for the whole line, it is dropped and counted
   in LINE_BUFFER_FULL.
4. Otherwise it is accepted. Its line-start event samples ptp_time, and the
   virtual channel's line counter gives its line number (section 5.2). Line
   numbers start at 0 after a frame start or a reset of either domain. A word
   count of 0 gives a line with no payload.

The header length of step 2 is the one of section 3.2, which the packetizer
holds the line to, so no frame exceeds 1,522 bytes with its FCS.

An accepted line whose CRC fails is counted in CRC_ERRORS and never sent. Its
line number is still used. A burst that ends before the packet's last byte
counts as a CRC error.

6.3 Payload packing
-------------------

Format 0 streams carry the payload bytes in the order received. Format 1
streams with RAW10 or RAW12 are repacked as RFC 4175 requires, each sample
most significant bit first, densely:

* RAW10: five bytes b0 to b4 (b4 holding the low bits, P1 in [1:0]) become
  the 40-bit sequence P1[9:0] P2[9:0] P3[9:0] P4[9:0], sent as five bytes.
* RAW12: three bytes b0 to b2 (b2 holding P1[3:0] in [3:0] and P2[3:0] in
  [7:4]) become the 24-bit sequence P1[11:0] P2[11:0], sent as three bytes.

Other data types pass unchanged. A trailing partial group passes unchanged.
The payload length equals the word count in every case.

6.4 Line buffer
---------------

The line buffer holds 1,024 32-bit words. Each line starts on an even word
and takes its payload bytes rounded up to an even number of words. A line is
passed on only with its descriptor, after its last byte. While a line waits
for queue room, the lines behind it wait in the line buffer. When the line
buffer holds 768 words or more, or nine lines, counting the waiting line (or
the line being written) and a line still being received, the packetizer drops
the waiting line, or abandons the line that it is writing, and counts it in
LINES_DROPPED, so that one stream cannot hold the others. A waiting line is
also dropped and counted in LINES_DROPPED when it has waited WAIT_LIMIT x
1,024 cycles or more and the next line in the line buffer is of another
stream. A write to WAIT_LIMIT applies from the next decision on a waiting
line, also to a line that already waits.

7. Express stream
=================

The express source is an AXI4-Stream master. A word is transferred at a
clk_mac edge at which exp_tvalid and exp_tready are both high. tkeep must be
all ones except in the last word of a frame, where its ones are contiguous
from bit 0. Byte i of a word is exp_tdata[8i+7:8i] and is sent before byte
i + 1. A frame is the bytes from the destination address to the end of the
payload, 14 to 1,514 bytes. The merge adds preamble, padding and FCS.

Express frames are sent cut-through. Once a frame's first word is taken, the
source must deliver each later word before the byte lane needs it. If the
frame's first preamble byte is on the lane after edge p, word j (j of 1 or
more) must be taken at or before edge p + 4j - 1. If the
express queue runs empty before tlast, the merge ends the frame with
pcs_tx_er high on its last byte and an inverted FCS, counts it in
EXPRESS_UNDERRUNS, and discards the rest of the frame up to tlast.

exp_tready is high when the 256-word express queue has room, fewer than three
complete frames wait in it, and the logic is out of reset. After rst_mac_n
alone, if the source was inside a frame when the reset came, the words up to
and including the next tlast are taken and discarded. After a reset of all
three domains together, the first word taken starts a frame.

8. Order of requests on one resource
====================================

The outcome where two requests meet is given below.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
Template write and header read             The write waits for a free cycle.
                                           Headers are wholly old or new.
Queue bank read and write in one cycle     The read goes first. The write
                                           waits in the bank's two-word
                                           buffer, and the packetizer stalls.
Express queue read and write               A word can be read from the cycle
                                           after it is written.
Configuration frame and rst_rx_n           Committed frames apply, others
                                           are dropped without being
                                           counted.
Configuration frame and rst_mac_n          All are dropped, registers reset.
Status read and counter event or STATUS    A change at the edge that
change, same edge                          registers the address is seen. A
                                           change at the next edge, which
                                           loads sts_rdata, is not.
Two writes to one register in one frame    The later value stays.
STREAM_CTRL write and a line in progress   The line finishes with the old
                                           settings.
Configuration frame and a line about to    The line takes its settings and
start                                      template from one frame, old or
                                           new. Its start waits while the
                                           frame's commands for its stream
                                           are applied.
Format or header length written between    Order free. The line is built with
a line's header and its start              the settings loaded for its start,
                                           or dropped and counted in
                                           LINES_DROPPED (section 3.2).
Express word in the cycle of a pick        The express frame goes first; the
                                           preemptable start is confirmed one
                                           cycle after the pick.
Access in the first cycle after a reset    Accepted if the port is ready in
                                           that cycle (exp_tready high, PPI
                                           burst start, cfg_rx_dv first
                                           sampled high at the release edge,
                                           section 1.2).
=========================================  ===================================

9. Engineering changes
======================

The changes specified after release 1.2 are listed below.

=======  ==============  ====================================================
Release  Sections        Change
=======  ==============  ====================================================
1.4      4.1 to 4.3, 8   STATUS gains bit 8 + s for each stream's queue and
                         bit 16 for the express queue (ECO 1). Release 1.2
                         reads bits 1 to 31 of STATUS as zero.
1.5      3.2, 4.1, 6.2,  A line whose stream's format or header length
         8               changes between its header and its start is dropped
                         and counted in LINES_DROPPED. A line takes its
                         settings and template from one configuration frame.
=======  ==============  ====================================================

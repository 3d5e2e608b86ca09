=============================================================================
CSI-2 unpacker
=============================================================================

csi_unpacker takes the two PPI byte lanes of the CSI-2 receiver on clk_csi,
aligns them into byte pairs, checks and corrects the packet header, maps each
long packet to a stream and writes the payload of every accepted line into
the line buffer as 32-bit words, followed by one descriptor. It checks the
payload CRC-16 and repacks RAW10 and RAW12 samples for RFC 4175 streams. The
PPI input registers and one delay stage run on the ungated clk_csi. All other
logic, and the status port's CSI event counters, run on clk_unpack, which the
unpacker gate passes only while a burst or a line is in progress.

The packet format, the order of the checks and the packing rules are those of
the interface specification, section 6 (CSI-2 input). The write port into the
line buffer is specified in the line buffer chapter, section 3.

1. Ports
========

The ports are listed below.

================  ====  =====================  ================================================
Port              Dir   Width                  Function
================  ====  =====================  ================================================
clk_csi           in    1                      D-PHY byte clock, ungated
clk_unpack        in    1                      clk_csi through u_gate_unpacker
csi_rst_n         in    1                      clk_csi reset from rst_csi_n
csi_mac_rst_n     in    1                      clk_csi reset from rst_mac_n
ppi_data          in    16                     Lane 1 in [15:8], lane 0 in [7:0]
ppi_valid         in    2                      Byte valid, per lane
ppi_active        in    2                      Burst active, per lane
ppi_sync          in    2                      First byte of a burst, per lane
map_valid         in    1                      CSI-side map copy loaded
map_enable        in    STREAMS                Stream enable
map_vc            in    STREAMS x 2            Virtual channel per stream
map_dt            in    STREAMS x 6            Data type per stream
map_format        in    STREAMS                0 IEEE 1722, 1 RFC 4175
map_hdr_len       in    STREAMS x 7            Header length in bytes
unpack_wake       out   1                      Wake of u_gate_unpacker
wr_start          out   1                      Line start request to the line buffer
wr_start_words    out   9                      Words of that line, ceil(word count / 4)
wr_room           in    1                      Line buffer has room, same cycle
wr_valid          out   1                      Payload word valid
wr_word           out   32                     Payload word
wr_end            out   1                      Line end, with wr_desc
wr_desc           out   40                     Line descriptor (line_desc_t)
events            out   6                      Event pulses for the status counters
================  ====  =====================  ================================================

2. Structure
============

2.1 Submodules
--------------

The unit is built from the modules below.

==================  ==========  ============================================================
Module              Clock       Function
==================  ==========  ============================================================
csi_ppi_input       clk_csi     Input registers and delay stage of the PPI signals
csi_lane_aligner    clk_unpack  Lane FIFOs, burst start and end, byte pairs
csi_packet_header   clk_unpack  Header capture, ECC stage, stream map, size check
csi_header_ecc      none        ECC syndrome, single-bit correction
csi_payload         clk_unpack  Pair delay, byte count, CRC-16 check, packet end
csi_crc16           none        CRC-16 over one or two bytes
csi_packer          clk_unpack  Payload words, RFC 4175 repacking, word output
csi_line_control    clk_unpack  Accept decision, descriptor, line counters, events
==================  ==========  ============================================================

2.2 Pipeline
------------

A header passes the stages below. Edge h is the clk_csi edge at which the PPI
input registers take the later of header bytes 2 and 3, so that the table
holds for any lane skew.

===========  ==============================================================
Edge         Step
===========  ==============================================================
h            Input registers take the later of header bytes 2 and 3
h + 1        Delay stage
h + 2        Lane FIFOs
h + 3        Pair register holds bytes 2 and 3
h + 4        Header register
h + 5        ECC stage. A long packet without an ECC error starts its line
h + 6        Map stage. Stream, header length and repack mode are latched
h + 7        Size stage. wr_start is high in the following cycle
h + 8        Accept decision with wr_room. The line buffer toggles the
             line-start toggle at this edge
===========  ==============================================================

Payload pairs run two stages behind the header, so that the corrected word
count is in place before the first payload pair is counted. Every payload
word is therefore written after the accept edge, even for a line of one to
four bytes.

3. Lanes and bursts
===================

Byte k of a burst is on lane k mod 2 (interface specification, section 6.1).
A burst starts at the first lane whose ppi_sync, ppi_valid and ppi_active are
high together. The other lane must show its own sync within three cycles. A
lane that has not synced by then counts as ended. Each lane then contributes
the bytes that it presents with ppi_valid and ppi_active high, so ppi_valid
may fall inside a burst. A lane ends when its ppi_active falls.

Each lane has a four-byte FIFO. A pair leaves when lane 0 has a byte and lane
1 has a byte or has ended, so a lane 0 byte without a partner is passed only
at the end of an odd-length packet. The burst ends for the packet when lane 0
has ended and its FIFO is empty. A burst without a lane 0 byte therefore
carries no packet, and lane 1 bytes that have no lane 0 partner are dropped.

A burst is taken only when map_valid is high and the unpacker is idle at its
first sync. Otherwise all of it is ignored and nothing is counted. Bytes after
the packet's last CRC byte are ignored. A burst that ends before the fourth
header byte is ignored and not counted.

4. Header
=========

4.1 ECC
-------

The ECC covers 24 data bits. D0 to D7 are the data identifier bits 0 to 7
and D8 to D23 are the word count bits 0 to 15. The received ECC is bits [5:0]
of the fourth header byte, and bits [7:6] are ignored. Each parity bit is the
exclusive OR of the data bits listed below.

======  ==================================================================
Parity  Data bits
======  ==================================================================
P0      D0 D1 D2 D4 D5 D7 D10 D11 D13 D16 D20 D21 D22 D23
P1      D0 D1 D3 D4 D6 D8 D10 D12 D14 D17 D20 D21 D22 D23
P2      D0 D2 D3 D5 D6 D9 D11 D12 D15 D18 D20 D21 D22
P3      D1 D2 D3 D7 D8 D9 D13 D14 D15 D19 D20 D21 D23
P4      D4 D5 D6 D7 D8 D9 D16 D17 D18 D19 D20 D22 D23
P5      D10 D11 D12 D13 D14 D15 D16 D17 D18 D19 D21 D22 D23
======  ==================================================================

D0 to D19 each feed a different set of three parity bits, and D20 to D23
each feed five. The syndrome is the received ECC XOR the ECC computed from
the received data bits, and it is decoded as follows.

======================================  =====================================
Syndrome                                Result
======================================  =====================================
Zero                                    Header good
Equal to the parity set of one data     That bit is inverted, ECC_CORRECTED
bit                                     counts, the packet goes on
One bit set                             A parity bit was wrong, the data is
                                        kept, ECC_CORRECTED counts
Any other value                         ECC_ERRORS counts, the packet is
                                        dropped
======================================  =====================================

Every single-bit error is corrected and every double-bit error is detected,
since all data columns have an odd weight of three or five.

4.2 Checks and line settings
----------------------------

A header without an ECC error is a long packet if its data type is 0x10 or
above. Short packets are handled as in the interface specification, section
6.2. A long packet is matched against the map, and the lowest-numbered enabled
stream with its virtual channel and data type takes it. Any long data type can
be mapped, and only RAW10 (0x2B) and RAW12 (0x2C) on a format 1 stream are
repacked. The line is oversize when header length + word count exceeds 1,518.

The stream, header length, format and data type are latched at the map stage
and hold for the whole line, so a map copy that arrives later changes only
the lines after it. The format and header length also go into the line's
descriptor, so that the packetizer can drop a line whose stream has changed
them since. A long packet with a word count of zero is accepted as a
line of zero bytes and zero words.

4.3 Line counters
-----------------

Each virtual channel has a 16-bit line counter and a frame-start flag. A
frame start short packet (data type 0x00) with a good or corrected header
clears the counter and sets the flag. At the accept edge the line takes the
counter as its line number and the flag as its frame_start, the counter
increments and the flag clears. The first line after a frame start therefore
has line number 0. Packets dropped as unmapped, oversize or for room, and
headers with an ECC error, leave the counter unchanged. A line whose CRC later
fails keeps its number. The counter wraps at 2^16.

5. Payload
==========

5.1 CRC-16
----------

The payload CRC uses the polynomial x^16 + x^12 + x^5 + 1, shifted least
significant bit first (0x8408 in that order), seeded with 0xFFFF, without a
final inversion. The sender appends the register least significant byte
first. The unit runs the payload and both CRC bytes through the register, two
bytes a cycle, and the line is good when the register ends at zero. For the
nine ASCII bytes "123456789" the register is 0x6F91.

5.2 Words
---------

Word k of a line holds payload bytes 4k to 4k + 3, with byte 4k + i in bits
[8i + 7 : 8i]. A line has ceil(word count / 4) words, and the bytes of the
last word beyond the payload are zero.

Before a word leaves, it passes a window of three words, so that output word k
is built from input words k - 1, k and k + 1. It leaves when input word k + 1
is complete, or one cycle after the last input word. On a repacked line each
output byte is taken from its RAW10 group of five bytes or RAW12 group of
three bytes as in the interface specification, section 6.3, when the whole
group lies within the payload, and is passed unchanged otherwise. The group
phase of word k is 4k mod 5 or 4k mod 3. Other lines leave the window
unchanged.

The unit takes at most two bytes a cycle and writes at most one word in two
cycles, so the line buffer write port never stalls it.

5.3 Line end
------------

wr_end follows the last word. Its descriptor carries the stream, the word
count as bytes, the format and header length of the map stage, frame_start,
line_number and crc_ok, which is high only when the packet ended with a zero
CRC register.

6. Errors and resets
====================

6.1 Errors
----------

The outcome of each error and the event bit that it pulses are given below.
An event bit is high for one clk_csi cycle, at most once per packet.

=========================================  ==========================================  =====  ================
Case                                       Outcome                                     Bit    Counter
=========================================  ==========================================  =====  ================
Single-bit header error                    Corrected, packet goes on                   0      ECC_CORRECTED
Uncorrectable header error                 Packet dropped, line counter unchanged      1      ECC_ERRORS
CRC register not zero at the packet end    Line ends with crc_ok low                   2      CRC_ERRORS
Burst ends before the last CRC byte, or    Line ends at once with crc_ok low, words    2      CRC_ERRORS
lane 1 ends while its byte is still due    not yet written are left out
Header length + word count above 1,518     Packet dropped                              3      OVERSIZE_LINES
wr_room low at wr_start                    Packet dropped                              4      LINE_BUFFER_FULL
No enabled stream matches                  Packet dropped                              5      UNMAPPED_PACKETS
=========================================  ==========================================  =====  ================

Bits 0 and 1 are high in the cycle after edge h + 6, and bits 3 to 5 in the
cycle after the accept edge h + 8. Bit 2 is high with wr_end. A dropped packet
is counted once, at the first failing check in the order of the interface
specification, section 6.2.

6.2 Resets
----------

The unpacker is reset by csi_rst_n and by csi_mac_rst_n, both asserted and
released at clk_csi edges. Either one drops the packet in progress, clears
the line counters and frame-start flags, and stops all outputs. A line that
was open in the line buffer is closed there without a descriptor (line buffer
chapter, section 8). While map_valid is low after the reset, bursts are
ignored. A burst whose first sync is at the first clk_csi edge after the
release is taken if map_valid is high by then.

7. Clock gating
===============

unpack_wake is high while any lane's ppi_active is high in the input or delay
registers, while the aligner tracks a burst, and while any stage, line, event
pulse or write output is pending. When a burst starts after blanking with
ppi_active, ppi_valid and ppi_sync rising together, the input registers take
them at edge t and raise unpack_wake in the following cycle. The enable
flip-flop takes it at edge t + 1, and edge t + 2 is the first that reaches the
aligner, which then finds the first byte in the delay stage. The wake terms
of the gated region come from its own state, which holds while the clock is
stopped.

The data bits of the input and delay registers load only with their lane's
valid bit in the stage before, since the aligner takes a byte only with
valid. Each of the four bytes then has its own synthesis clock gate and
stops in blanking, and only the valid, active and sync bits load at every
edge. The data bits have no reset and read unknown until a lane's first
valid byte, which the aligner never takes without valid.

clk_unpack also clocks the six CSI event Gray counters of the status port.
Each event pulse is set at one clk_unpack edge and, being pending, keeps
unpack_wake high until the next, at which the counter counts it. The
unpacker's enable flip-flop is therefore high in the cycle that ends at the
counting edge and in the one after it. It crosses to clk_mac as csi_active
and opens the status gate (clocks and resets chapter, section 2.4). The
line buffer's write gate takes unpack_wake as one of its terms, so the
write side is clocked at every edge at which the unpacker drives wr_start,
wr_valid or wr_end.

8. Sizes
========

The sizes below follow from the interface limits and the pipeline.

========================  ============  =================================================
Item                      Size          Derivation
========================  ============  =================================================
Lane FIFO                 2 x 4 bytes   A lane that leads by three cycles holds three
                                        bytes, and a fourth enters at the edge that
                                        forms the first pair
Pair stages               2 x 20 bits   The byte count is loaded at edge h + 6, and
                                        the first payload pair can reach the pair
                                        register at h + 4. Two stages count it at
                                        h + 7 at the earliest.
Byte count                17 bits       Word count + 2, up to 65,537, counted until the
                                        size check drops the line
Word counts               9 bits        ceil(1,518 / 4) = 380 words
Line counters             4 x 16 bits   One per virtual channel
Window                    3 x 32 bits   A group of output word k starts at most four
                                        bytes before it and ends at most seven after
                                        its first byte
========================  ============  =================================================

Generic synthesis (yosys read_slang and synth -top csi_unpacker, STREAMS = 8)
gives 3,079 cells, of which 662 are flip-flops.

9. Rules for a testbench
========================

The rules below add to the interface specification.

=========================================  ==================================================
Case                                       Rule
=========================================  ==================================================
Gap between bursts                         At least 16 clk_csi cycles with ppi_active low on
                                           both lanes. A shorter gap can find the unpacker
                                           still busy with the previous line, and the burst
                                           is then ignored. The unit bench found 9 cycles
                                           enough in every case it ran.
Lane skew                                  Up to 3 cycles either way
Line start                                 The accept edge is h + 8 (section 2.2). ptp_time
                                           is sampled as given in the line buffer chapter,
                                           section 5.
Data types                                 Any long data type that the map names is accepted
Word count 0                               Accepted, descriptor bytes 0, no words
ECC byte bits [7:6]                        Ignored
Error in a frame start header              Corrected, or lost with its ECC_ERRORS count
map_valid                                  Sampled at the first sync of each burst only
=========================================  ==================================================

10. Status
==========

The RTL raises no warning of its own under Verilator 5.046 with -Wall, and
synthesizes with yosys. A unit simulation of the unpacker and line buffer
together was run under Verilator with the unpacker gate modelled as
clock_control builds it. It checked every data type in both formats, word
counts 0 to 1,476, lane skews of 0 to 3 cycles, all 30 single-bit header
errors, double-bit errors, CRC errors, cut bursts, unmapped and oversize
packets, a full line buffer, rst_csi_n and rst_mac_n in mid-line, a burst at
the first edge after a reset, and runs of 400 to 800 random packets with five
seeds and four pairs of clock periods. A shorter directed run gave the same
words and events under Icarus 13 as under Verilator. The top-level testbench,
gate-level simulation, placed timing and clock-domain crossing checks have not
been run on this unit.

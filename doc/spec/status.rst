=============================================================================
Status port
=============================================================================

status_port holds the event counters and the registered read port. Counters of
clk_mac events count on clk_control. Counters of events in clk_csi and clk_rx
count in Gray code on the gated clock of the region that raises the event
(clk_unpack and clk_receive), and cross to clk_mac through two-flop
synchronizers on clk_status. The read register is on clk_status, and only the
read address register and the map_valid synchronizer are on the ungated
clk_mac. The address map and the read timing seen at the port are given in
section 4 of the interface specification and are not changed by the gates.

1. Counters
===========

Every counter is 32 bits wide and wraps. Each event input must be high for
one cycle of its clock per event. The counters, their events and their
resets are listed below.

=============  ==================  ============  ==============================  =============
Address        Name                Clock         Event input                     Reset
=============  ==================  ============  ==============================  =============
0x00 + s       FRAMES_SENT         clk_control   frame_sent, frame_sent_stream   mac_rst_n
0x08 + s       LINES_DROPPED       clk_control   line_dropped,                   mac_rst_n
                                                 line_dropped_stream
0x10 to 0x15   CSI event counters  clk_unpack    csi_events[0] to [5]            csi_mac_rst_n
0x16           CONFIG_APPLIED      clk_control   cfg_frame_applied               mac_rst_n
0x17           CONFIG_DROPPED      clk_receive   cfg_frame_dropped               rx_mac_rst_n
0x18           EXPRESS_SENT        clk_control   express_sent                    mac_rst_n
0x19           EXPRESS_UNDERRUNS   clk_control   underrun                        mac_rst_n
0x1A           PREEMPTIONS         clk_control   preemption                      mac_rst_n
=============  ==================  ============  ==============================  =============

Every event input is a register of a gated region, set at one edge of that
region and cleared at its next edge, so the region's gate passes the edge at
which the pulse is counted. The control gate passes every edge that the
packetizer or egress gate passes (configuration chapter, section 5), and the
Gray counters sit on the clock of the region that raises their events, so
each pulse is counted exactly once.

Counters of streams at and above STREAMS are not built and read as zero.
rst_csi_n and rst_rx_n alone leave every counter unchanged, and rst_mac_n
clears all of them (clocks and resets chapter, section 1.2).

2. Gray counters
================

A Gray counter keeps its count in Gray code only, with one more flip-flop that
holds the parity of the count. On an even count it flips bit 0, and on an odd
count it flips the bit above the lowest set bit, or bit 31 when that is the
only one set. One bit changes per event, so the 32-bit synchronizer on clk_mac
always takes either the old or the new count. On clk_mac the synchronized
value is converted to binary by a prefix XOR of five levels.

An event counted at a clk_csi or clk_rx edge reaches the first synchronizer
stage at the next clk_mac edge, or one edge later if that stage goes
metastable. The second stage follows at the next edge, and the read register
one edge after that. A read therefore returns the new count when its edge is
the fourth clk_mac edge after the event, or later. The status gate is open
at all of these edges (section 4).

3. Read path
============

sts_addr is registered at the port, and the registered address selects the
value that sts_rdata takes at the next clk_mac edge. This gives the two-cycle
read of the interface specification. The address is registered first because
the port's input delay of 4.0 ns leaves about 3.7 ns at the slow corner, too
little for the register readback and the 64-way select behind it.

Registers 0x00 to 0x1F are read through config_registers on reg_rd_addr and
reg_rd_data, which is combinational. The reserved registers (0x03 + 4s) need
no readback and read as zero from status_port, so config_registers returns
MAC_CTRL on the reserved word 0x1F. The readback of each address is given
below.

==============  ==================  ================================================
Status address  reg_rd_addr         Data
==============  ==================  ================================================
0x00 to 0x1D    address[4:1], 1     Counters, WAIT_LIMIT (0x1B) and LINE_TIME,
                                    reg_rd_data not used
0x1E            0x1F                MAC_CTRL, bits [2:0]
0x1F            0x1F                STATUS, map_valid through a two-flop
                                    synchronizer and one more register, and
                                    the queue bits

0x20 + a        a                   Register a, zero for a = 3 + 4s
==============  ==================  ================================================

Bit 0 of reg_rd_addr is forced high below 0x20, so that no full address
compare sits on the readback path. reg_rd_data joins the counter multiplexer
at its last select. WAIT_LIMIT comes straight from its register in
config_registers into the counter multiplexer, in the word that was reserved
before it. STATUS is read from a copy of the synchronized map_valid taken
one clk_mac edge later on the ungated clk_mac (section 4).

The queue bits of STATUS come from a unit of their own, status_queue,
which is pure logic on existing registers. For each stream it takes the free
count of the frame queue (words taken and not yet read) and the merge
sequencer's state (a frame picked, open, preempted, in its FCS bytes, or
counted in FRAMES_SENT at this edge), and for the express queue its fill
level. Its word is ANDed with the decode of address 0x1F and joins the read
value with an OR after the last select, so the slowest path from the
address register gains one gate.

4. Status gate
==============

u_gate_status clocks the 448 flip-flops of the seven Gray synchronizers and
the 32-bit read register. The read register must load at every edge at
which the value that it would take differs from the one it holds, and the
synchronizers at every edge at which a Gray count crossing into them can
have changed. The wake terms below cover both. Each is registered one cycle
ahead by the enable flip-flop, which mac_rst_n sets.

=============================================  ==============================================
Term of status_wake                            Covers
=============================================  ==============================================
csi_active, rx_active, or status_tail not      Gray counts from clk_csi and clk_rx
zero                                           (clocks and resets chapter, section 2.4)
sts_addr differs from the read address         The read register loads at the edge after
register                                       the new address is registered
control_enable                                 Counters and registers change at that edge,
                                               the read register loads at the next
Line-start event (start toggle seen on         LINE_TIME_LOW and LINE_TIME_HIGH load at that
clk_mac and not yet taken)                     edge
The synchronized map_valid differs from the    The STATUS copy changes at that edge
STATUS copy
exp_tvalid high, or the express queue not      Bit 16 of STATUS can change at that edge
empty
=============================================  ==============================================

status_tail is an always-on 2-bit count, set to 3 at every edge at which
csi_active or rx_active is high and counted down to zero otherwise. The
second synchronizer stages change at the third edge after a crossing Gray
count changes, at the latest, and the tail keeps the gate open for three
edges beyond that, so the read register always takes the settled count
before the gate closes.

The queue bits for the streams need no term of their own. The free counts
change only at edges that the packetizer or egress wake opens, and the
sequencer only at egress edges, and both wakes are terms of control_enable,
so the status gate passes the edge after each change. The express fill
level can change only while the source offers a word or the queue holds
one, and the term is those two alone. A term of the change itself would
start at exp_tvalid with the port's 4.0 ns input delay and pass the
ingress's next-level logic, which missed setup at the enable flip-flop by
2.55 ns in a trial of the ECO on the released layout. The term costs no
power in blanking, when both are low.

The STATUS copy exists only for this term. The synchronizer's first stage
is inside the synchronizer wrapper and cannot feed a wake, so the copy adds
one clk_mac cycle to the latency of STATUS, whose crossing has no fixed
latency anyway.

sts_addr comes from the port with an input delay of 4.0 ns, and its compare
with the read address register (6 bits) feeds the enable flip-flop, which
is placed at the gate. That leaves about 3.5 ns at the slow corner for a
6-bit compare, the OR of the wake and the wire.

In blanking the gate is closed. A read in blanking wakes it through the
address compare, the read register loads at the second edge as before, and
the counts it returns are those that the synchronizers settled on. A read
whose address does not change returns the same value, which has not
changed.

=============================================================================
Configuration path
=============================================================================

Configuration frames arrive on clk_rx. config_receiver parses and checks each
frame and pushes its commands into command_fifo as they complete. The FIFO
passes the commands of a frame to clk_mac only once the frame has been
accepted. config_registers on clk_mac applies them to the register file and,
through the packetizer, to the template macro, and copies the stream map to
clk_csi. The frame format and the rules for accepting a frame are given in
section 2 of the interface specification.

1. Configuration receiver
=========================

1.1 Parsing
-----------

cfg_rxd, cfg_rx_dv and cfg_rx_er are registered at the ports on the ungated
clk_rx, and the parser works on the registered bytes on clk_receive
(section 5.2). A frame starts where cfg_rx_dv rises. The
first byte 0xD5 ends the preamble, and the frame ends where cfg_rx_dv falls.
The input registers have no reset, so at the release of rx_rst_n (two to
three clk_rx edges after rst_rx_n or rst_mac_n rises) the parser knows
whether cfg_rx_dv was already high. A frame whose cfg_rx_dv is first sampled
high before the clk_rx edge that releases rx_rst_n is ignored up to its end.
One first sampled high at that edge or later is received.

The FCS is checked by a CRC-32 (IEEE 802.3) computed over every byte after
the delimiter, FCS included, one byte per clk_rx cycle. The register is
preset to 0xFFFFFFFF and shifts least significant bit first. The FCS is good
when the register holds 0xDEBB20E3 after the last byte.

1.2 Commands
------------

A command is pushed in the clk_rx cycle after its tenth byte is registered,
provided that the destination address and EtherType have matched, N is at
most 8 and no error has been seen in the frame. Pushes are therefore ten
cycles apart. The fields of the pushed command are given below.

==============  ==============================================================
Field           Value
==============  ==============================================================
last            1 for command N of the frame
template_write  1 for kind 0x02
address         Address byte, or 0xFF for kind other than 0x01 and 0x02
data            {d7, d6, ..., d0}
==============  ==============================================================

A no-operation command is held as a register write to 0xFF, an address with
no register. A frame with N = 0 pushes one no-operation command with last
set, in the cycle after its count field. Every accepted frame therefore
leaves at least one entry with last set, and config_registers counts frames
by that bit alone.

1.3 End of frame
----------------

In the cycle after cfg_rx_dv is registered low, the parser decides whether
the frame is accepted, and in the cycle after that it pulses one of the
outputs below.

================  ===========================================================
Output            Condition
================  ===========================================================
cmd_commit        Every acceptance rule holds and no push found cmd_full high
cmd_rewind        Otherwise
ev_frame_dropped  With cmd_rewind, when the destination address and EtherType
                  matched
================  ===========================================================

A push that finds cmd_full high is discarded by the FIFO, and the frame is
dropped. A frame that ends inside the preamble produces no output.

2. Command FIFO
===============

2.1 Pointers
------------

The FIFO holds 16 commands in flip-flops, written on clk_rx and read on
clk_mac. Pointers are 5 bits, an entry index and a wrap bit. Its state is
listed below.

=======================  ============  ==============  ======================================
State                    Clock         Reset           Purpose
=======================  ============  ==============  ======================================
entries                  clk_receive   none            16 commands
pending count            clk_receive   rx_rst_n        Entries of the frame in progress
committed pointer        clk_receive   rx_mac_rst_n    End of the last accepted frame
hold register, request   clk_receive   rx_mac_rst_n    Committed pointer as sent to clk_mac
request synchronizer     clk_mac       mac_rst_n       Request as seen on clk_mac
acknowledge, copy        clk_control   mac_rst_n       Committed pointer as seen on clk_mac
read pointer             clk_control   mac_rst_n       Next entry to apply, binary and Gray
read pointer             clk_receive   rx_mac_rst_n    Read pointer as seen on clk_rx
synchronizer
full flag                clk_receive   rx_mac_rst_n    Registered full test
=======================  ============  ==============  ======================================

The write pointer is the committed pointer plus the pending count. A push
writes the entry at the write pointer and increments the pending count.
cmd_commit adds the pending count to the committed pointer, and cmd_rewind or
rx_rst_n clears it, which returns the write pointer to the committed one.
rx_rst_n alone therefore loses only the frame in progress.

The full flag is registered from the write pointer and the read pointer, which
crosses to clk_rx as a Gray code through a two-flop synchronizer. The flag
lags a push by one clk_rx cycle, so pushes must be at least two cycles apart.
A push with the flag high is discarded.

2.2 Committed pointer handshake
-------------------------------

A commit moves the committed pointer by up to 8 entries, so it crosses to
clk_mac as a held value by a two-phase request and acknowledge.

1. When no transfer is open (request equal to the synchronized acknowledge)
   and the hold register differs from the committed pointer, the hold
   register takes the committed pointer and the request toggles.
2. clk_mac sees the request change through a two-flop synchronizer on the
   ungated clk_mac. The mismatch of request and acknowledge wakes the
   control gate, and at the first clk_control edge with the mismatch the
   copy loads the hold register and the acknowledge is set equal to the
   request. That edge is one clk_mac cycle after the mismatch is seen.
3. clk_rx sees the acknowledge through a two-flop synchronizer, which closes
   the transfer.

The hold register does not change between steps 1 and 3, and the entries of
a frame are written before its commit, so clk_mac never samples a changing
value. The path from the hold register to the clk_mac copy needs a maximum
delay of one clk_mac period and no other constraint.

The read pointer is reset only with the copy, by mac_rst_n, and the
committed pointer and hold register only with the clk_rx side of the
handshake, by rx_mac_rst_n. rst_rx_n alone leaves an open transfer running,
so commands of frames committed before that reset still apply. rst_mac_n
resets both sides and, through rx_rst_n, the receiver.

3. Register application
=======================

3.1 Command stage
-----------------

config_registers works on the FIFO's head entry (rd_valid, rd_data) directly
and pops it (rd_pop) when it is done. The time that each command takes is
given below.

=================================  =========================================================
Command                            Done at
=================================  =========================================================
Register write or no operation     The first edge with rd_valid high, which also writes
                                   the register
Template write, address below      The edge at which tpl_wr_ack is high
8 x STREAMS
Template write, other address      The first edge with rd_valid high, no write
=================================  =========================================================

Register addresses and fields are given in the interface specification,
Register map. Writes to streams at and above STREAMS, to the reserved
registers and to addresses above 0x21 have no effect. WAIT_LIMIT (0x21) goes
straight to the packetizer and to the status port, which reads it back at
0x1B. ev_frame_applied pulses
in the cycle after the command with last set is popped.

3.2 Template writes
-------------------

A template write is offered on tpl_wr_req with tpl_wr_addr and tpl_wr_data,
which hold until the clk_mac edge at which tpl_wr_ack is high. That edge
completes the write and pops it. The next write can be offered in the cycle
after it, so the packetizer must raise tpl_wr_ack for one cycle per write and
must not take a request in a cycle in which it drives tpl_wr_ack high. The
three signals come from the FIFO's head entry through its read multiplexer and
the address decode, not straight from flip-flops, so the packetizer should
register them before the macro.

3.3 Template group lock
-----------------------

tpl_lock[s] rises at the edge after the first template write of stream s in a
frame reaches the head, or at the edge that applies a write to one of stream
s's registers that is not the frame's last command, and falls at the edge that
pops the frame's last command. tpl_wr_req for stream s is raised only while
tpl_lock[s] is high, so the lock is seen by the packetizer no later than the
first write of the group. The packetizer must see tpl_lock[s] low in every
cycle from the load of a line's settings to its start, and starts its check
again otherwise, so a line never pairs settings and a template from different
frames. A header read that began before the lock
holds off the write, because a template write waits for a cycle with no
template read. Every header is then built wholly from the old or wholly from
the new template.

3.4 Application time
--------------------

The table below gives the time from the last FCS byte at the port to the
first register write, with the worst case of each synchronizer.

==================================================  ==============================
Step                                                Time
==================================================  ==============================
Last FCS byte and cfg_rx_dv low registered          2 clk_rx cycles
cmd_commit, committed pointer, request              3 clk_rx cycles
Request synchronized                                Up to 3 clk_mac cycles, 4
                                                    with a metastable first stage
Control gate opened, clk_mac copy loaded            1 clk_mac cycle
First command written                               1 clk_mac cycle
==================================================  ==============================

The third row includes up to one clk_mac cycle between the request and the
first clk_mac edge that samples it. The total is at most 5 clk_rx and 6
clk_mac cycles, about 11 clk_mac cycles. Each further register write takes one
cycle. A template write takes two cycles when the packetizer takes it at the
first edge of the request, and the first write of each stream one more for its
lock. A frame of eight template writes is then applied within about 28 clk_mac
cycles, inside the interface's 40 cycles when the packetizer is not reading a
header.

4. CSI-side map
===============

4.1 Copy
--------

The unpacker's stream map (enable, virtual channel, data type, format and
header length of each stream) is kept in registers on clk_csi, with
map_valid. It is copied from the clk_mac registers by a two-phase request and
acknowledge like the committed pointer's, through ``map_handshake``. The
clk_mac side holds a snapshot of the map fields, so that register writes can
go on while a copy is under way.

A copy starts when no copy is open and either a STREAM_CTRL write has been
applied since the last start, or map_valid, synchronized to clk_mac, is low.
The start loads the snapshot and toggles the request. The clk_csi side loads
its map from the snapshot when it sees the request change, sets map_valid and
toggles the acknowledge. A STREAM_CTRL write in the cycle of a start is kept
for the next copy.

The map changes on clk_csi within 48 ns of the STREAM_CTRL write. This is one
clk_mac cycle to the start, up to one clk_csi cycle to the first sampling
edge, one more for a metastable first stage and two more to the load.

4.2 Resets
----------

The clk_csi side (request synchronizer, acknowledge, map and map_valid) is
reset by csi_rst_n or csi_mac_rst_n. The clk_mac side (request, the flag of a
STREAM_CTRL write not yet copied and the two synchronizers) is reset by
mac_rst_n. The snapshot has no reset, because every start loads it. The
handshake recovers from a reset of either side, as given below.

=============================  ===============================================
Event                          Result
=============================  ===============================================
rst_csi_n alone, request high  The acknowledge resets to 0. After release
                               the clk_csi side sees an open request and
                               loads the snapshot, which has not changed
rst_csi_n alone, request low   No transfer is open. The clk_mac side sees
                               map_valid low and starts a copy
rst_mac_n                      Both sides reset. After release the clk_mac
                               side sees map_valid low and copies the reset
                               register values, with every stream disabled
=============================  ===============================================

After rst_csi_n the map is valid again within 6 clk_csi cycles of the
clk_csi side's release, which is at most 9 clk_csi cycles (90 ns, about 12
clk_mac cycles) after the port rises.

5. Clock gates
==============

5.1 Control gate
----------------

u_gate_control passes clk_mac to the register file, the template group
locks, ev_frame_applied, the command FIFO's acknowledge, copy and read
pointer, and the clk_mac event counters of the status port. Their values
hold while the gate is closed, and every unit that reads them (shaper,
packetizer, map handshake, status read) reads held values. The request
synchronizer and the map handshake's clk_mac side, snapshot included, stay
on the ungated clk_mac, since a map copy can start after rst_csi_n alone
with the gate closed. The wake terms are given below.

=============================================  ==========================================
Term of control_wake                           Covers
=============================================  ==========================================
Synchronized request differs from the          Loading the copy (section 2.2)
acknowledge
rd_valid (copy differs from the read pointer)  Applying and popping commands, template
                                               writes with tpl_wr_ack
ev_frame_applied                               Clearing the pulse at the edge that
                                               counts CONFIG_APPLIED
pkt_wake and egress_wake                       The edges at which LINES_DROPPED and the
                                               merge's counters count their pulses
=============================================  ==========================================

The first command is written at the second clk_control edge after the
request is seen, so the shaper's credit gate, which wakes on the same terms
(shaper chapter, section 4), is open at every edge that can change
IDLE_SLOPE. The enable flip-flop is set by mac_rst_n.

5.2 Receiver gate
-----------------

u_gate_receiver passes clk_rx to the parser, the CONFIG_DROPPED Gray
counter and the command FIFO's write side. The input registers of cfg_rxd,
cfg_rx_dv and cfg_rx_er, the reset synchronizers and the enable flip-flop
stay on the ungated clk_rx. The wake terms are given below.

=============================================  ==========================================
Term of receiver_wake                          Covers
=============================================  ==========================================
cfg_rx_dv at the port                          The first registered byte. The enable
                                               flip-flop and the input register sample
                                               the port at the same edge, so the parser
                                               is clocked at the next edge, when that
                                               byte is in the input register
Registered cfg_rx_dv                           The rest of the frame and its end
Parser not idle, or cmd_commit, cmd_rewind,    The decision, the output pulses and the
ev_frame_dropped or a push pending             count of a dropped frame
Hold register differs from the committed       A committed pointer transfer not yet
pointer, or request differs from the           closed (section 2.2)
synchronized acknowledge
=============================================  ==========================================

The read pointer's synchronizer into clk_rx runs only with the gate open.
It catches up within three clk_rx edges of the first byte of a frame, and
the first push of a frame comes at least 16 cycles after its first byte, so
the full flag is current at every push. cfg_rx_dv has the input delay of
the GMII receive interface, and its path to the enable flip-flop is one OR
gate longer than the input register's.

The enable flip-flop is set by rx_rst_n or rx_mac_rst_n, so the receiver is
clocked through its reset and treats a frame at the release as given in
section 1.1.

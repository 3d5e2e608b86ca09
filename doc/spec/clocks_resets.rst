=============================================================================
Clocks and resets
=============================================================================

reset_control turns the three reset ports into six internal resets, each of
which is asserted and released at an edge of the clock it serves.
clock_control holds the thirteen regional clock gates of the three clocks,
the enable flip-flop of each and the credit gap count. Both units are always
on.

1. Resets
=========

1.1 Reset synchronizers
-----------------------

Each internal reset comes from its own reset synchronizer (``reset_sync``).
This is two flip-flops in series on the domain's clock, without reset, whose
first stage samples the source in the table below. The output is the second
stage, so assertion and release both reach the domain two to three edges
after the source changes. In test mode the output is the source itself.

The internal resets are listed below.

==============  =======  ============================  ================================================
Reset           Clock    Source, low when              Resets
==============  =======  ============================  ================================================
mac_rst_n       clk_mac  rst_mac_n low                 All clk_mac logic except the express ingress's
                                                       in-frame bit
csi_rst_n       clk_csi  rst_csi_n low                 Unpacker and its gate enable, line buffer write
                                                       state that stays in clk_csi and its gate
                                                       enable, CSI-side map copy
rx_rst_n        clk_rx   rst_rx_n or rst_mac_n low     Configuration receiver, command FIFO pending
                                                       count, receiver gate enable
csi_mac_rst_n   clk_csi  rst_mac_n low                 Line buffer write pointers, line tag count,
                                                       CSI-side map copy, CSI event counters
rx_mac_rst_n    clk_rx   rst_mac_n low                 Command FIFO committed pointer, read pointer
                                                       synchronizer and handshake, CONFIG_DROPPED
mac_all_rst_n   clk_mac  all three ports low           Express ingress in-frame bit
==============  =======  ============================  ================================================

Unit flip-flops take their internal reset on the asynchronous clear pin. The
reset only changes just after a clock edge, so the pin is timed by recovery
and removal checks like a data path, and logic that keeps running never sees
its inputs change between edges. The port flip-flops that face the PCS and
the express source are cleared in this way too, which keeps them from
changing inside the neighbour's input window.

A reset port must be held low for at least four clk_csi cycles (40 ns), the
slowest clock. rst_mac_n is then seen by all three domains, and there is a
time in which all of them hold it.

1.2 Crossings under a reset of one domain
-----------------------------------------

rst_csi_n and rst_rx_n reset only state that stays in their own domain. A
pointer or counter that another domain reads is reset on both of its sides
from rst_mac_n, and never by rst_csi_n or rst_rx_n alone. A reset of one
side alone would move the value by many counts at once, and the other side
would take the jump for a burst of entries or events. The crossings and the
resets of their two sides are given below.

=======================================  ==============  ==============  ============================
Crossing                                 Source side     Reading side    Crosses as
=======================================  ==============  ==============  ============================
Line buffer write pointer                csi_mac_rst_n   mac_rst_n       Gray code
Line buffer read pointer                 mac_rst_n       csi_mac_rst_n   Gray code
Descriptor FIFO pointers                 csi_mac_rst_n   mac_rst_n       Gray code
Line-start toggle                        csi_mac_rst_n   mac_rst_n       toggle
Line buffer almost-full                  csi_mac_rst_n   mac_rst_n       level
Command FIFO committed pointer           rx_mac_rst_n    mac_rst_n       held value, handshake
Command FIFO read pointer                mac_rst_n       rx_mac_rst_n    Gray code
CSI event counters                       csi_mac_rst_n   mac_rst_n       Gray code
CONFIG_DROPPED counter                   rx_mac_rst_n    mac_rst_n       Gray code
CSI-side map copy                        mac_rst_n       csi_rst_n or    held value, handshake
                                                         csi_mac_rst_n
Unpacker activity (unpacker enable)      csi_rst_n       mac_rst_n       level
Receiver activity (receiver enable)      rx_rst_n        mac_rst_n       level
Line buffer read activity                mac_rst_n       csi_rst_n or    level
                                                         csi_mac_rst_n
=======================================  ==============  ==============  ============================

The CSI-side map copy is the one data crossing that rst_csi_n resets. The
three activity levels only open clock gates (section 2.4), and a reset of
either side can only hold them high, which costs clock edges and nothing
else. Its
handshake recovers from a reset of either side, and the copy must be cleared
when the unpacker is reset (configuration chapter, section 4).

The synchronizers of one port in different domains do not assert at the same
time. With rst_mac_n low from 0 ns, the clk_mac and clk_rx sides assert by
24 ns and the clk_csi side by 30 ns. None of them releases before 40 + 16 =
56 ns, so all sides are held from 30 to 56 ns. In the interval before its own
reset asserts, a reading side can sample a Gray value that has already jumped
to zero. The sampled value is lost when the reading side is reset, and after
release both sides start from zero.

1.3 Resets that combine ports
-----------------------------

rx_rst_n is also asserted by rst_mac_n. rst_mac_n flushes the command FIFO's
write side, and the receiver has no other way to learn of it. A frame that
pushed commands before rst_mac_n and committed after it would otherwise apply
its last commands alone. With rx_rst_n asserted the receiver drops the frame.

mac_all_rst_n is asserted only when all three ports are low together, which
is the power-up reset. It clears the express ingress's in-frame bit, which
keeps its value through rst_mac_n alone, so that after that reset the ingress
discards words up to the next tlast (interface specification, section 7).

2. Clock gates
==============

2.1 Gates
---------

Each gate is a ``clock_gate`` wrapper (sg13g2_slgcp_1) placed at its region's
entry. Its test enable is scan_en, so every gate is open during scan shift.
The gates and the units that drive their wake signals are listed below.

==================  ========  ==============  ============================================  ==================
Instance            Clock     Gated clock     Region                                        Wake
==================  ========  ==============  ============================================  ==================
u_gate_packetizer   clk_mac   clk_pkt         Packetizer, template macro, line buffer       pkt_wake
                                              read port and read pointer
u_gate_bank_0 to 3  clk_mac   clk_bank[b]     Bank b macro with its address, data and       bank_wake[b]
                                              capture registers
u_gate_egress       clk_mac   clk_egress      Pick register and merge, PCS port             egress_wake
                                              flip-flops
u_gate_credit       clk_mac   clk_credit      Shaper credit registers                       credit_wake
u_gate_queue        clk_mac   clk_queue       Frame queue pointers, counts, write           queue_wake
                                              buffers, read command and return pipeline
u_gate_control      clk_mac   clk_control     Register file, template lock, command FIFO    control_wake
                                              read side, clk_mac event counters
u_gate_status       clk_mac   clk_status      Gray synchronizers of the CSI counters and    status_wake
                                              CONFIG_DROPPED, status read register
u_gate_unpacker     clk_csi   clk_unpack      Unpacker datapath behind the PPI input and    unpack_wake
                                              delay registers, CSI event Gray counters
u_gate_line_write   clk_csi   clk_line_write  Line buffer write side, macro write ports,    line_write_wake
                                              read pointer synchronizers
u_gate_receiver     clk_rx    clk_receive     Configuration receiver behind its input       receiver_wake
                                              registers, command FIFO write side,
                                              CONFIG_DROPPED Gray counter
==================  ========  ==============  ============================================  ==================

The wake terms of each gate are given in the chapter of the unit that it
clocks: the shaper chapter for the credit gate, the frame queue chapter for
the queue gate, the configuration chapter for the control and receiver
gates, the status port chapter for the status gate, the unpacker chapter for
the unpacker gate and the line buffer chapter for the line write gate. Every
term is computed from always-on state, from a port, or from the region's own
state, which holds its value while the region is gated.

The flip-flops that stay on the ungated clocks are counted below in the
synthesis netlist (make synth, STREAMS = 8), before the change and as built.
Synthesis gives its own clock gate to every group of eight or more
flip-flops that load on one enable (clock trunk chapter, section 1.6), and
such a group stops while it holds. A smaller group, and a flip-flop without
an enable, loads at every edge. Only the last column therefore clocks in
every cycle of blanking.

========  ==================  ==================  =================================
Clock     Before: all (of     After: all (of      After, clocked at every edge
          them every edge)    them every edge)
========  ==================  ==================  =================================
clk_mac   3,542 (652)         966 (98)            98: reset synchronizers, gate
                                                  enables, credit gap count,
                                                  activity synchronizers, tails
                                                  and stretch, pcs_tx_hold,
                                                  express write side and read
                                                  record, synchronizers into
                                                  clk_mac, line buffer descriptor
                                                  and time pointers, map copy
                                                  handshake, status read address
                                                  and STATUS copy
clk_csi   805 (120)           194 (24)            24: reset synchronizers, gate
                                                  enables, valid, active and sync
                                                  bits of the PPI input and delay
                                                  registers, map copy handshake,
                                                  read activity synchronizer and
                                                  tail
clk_rx    1,404 (73)          15 (15)             15: reset synchronizers, gate
                                                  enable, cfg_rxd, cfg_rx_dv and
                                                  cfg_rx_er input registers
========  ==================  ==================  =================================

The 868 flip-flops behind synthesis gates that stay on clk_mac are the line
buffer's time FIFO, head register and last start time, the express write
buffer, descriptors, capture register and return flags, the map snapshot,
and the shaper's gap steps. Each group loads only on its own event. On
clk_csi they are the CSI-side map copy (138) and the data bytes of the PPI
input and delay registers (32), which load only with their lane's valid.

2.2 Enable timing
-----------------

Each gate has one enable flip-flop in clock_control, clocked by the ungated
clock, whose D input is the region's wake signal. The gate's latch is
transparent while its clock is low, so the value that the enable flip-flop
takes at edge k - 1 decides whether edge k reaches the region. A region that
needs edges k to n raises wake in the cycle that ends at edge k - 1 and keeps
it high up to the cycle that ends at edge n - 1.

The table below shows a region that needs edges k and k + 1.

=====================  ==========  ==========  ==========  ==========
Cycle ending at edge   k - 1       k           k + 1       k + 2
=====================  ==========  ==========  ==========  ==========
wake                   1           1           0           0
enable flip-flop       0           1           1           0
Gated clock edge       blocked     passes      passes      blocked
=====================  ==========  ==========  ==========  ==========

Wake is combinational and must be computed from always-on state, from a
port or from the region's own state, which holds its value while the region
is gated. Any event that needs the region at edge k must raise wake in the
cycle that ends at edge k - 1. The enable flip-flops reset to 1, so every
region is clocked during a reset and on the first edge after it. The reset
of each enable flip-flop is given below.

=====================  =============================================
Enable flip-flop       Reset to 1 by
=====================  =============================================
clk_mac gates          mac_rst_n
u_gate_unpacker        csi_rst_n
u_gate_line_write      csi_rst_n or csi_mac_rst_n
u_gate_receiver        rx_rst_n or rx_mac_rst_n
=====================  =============================================

2.3 Enable path budget
----------------------

At the slow corner the gate's clock pin is at about 1.4 ns and the enable
flip-flop's clock at about 2.4 ns, which leaves about 6.6 ns from the enable
flip-flop to the gate after uncertainty and the latch's setup. The enable
flip-flop is placed next to its gate. The wake logic has a full cycle into
the enable flip-flop less the skew between the region's sinks and the
always-on tap.

2.4 Activity levels between domains
-----------------------------------

Three gates open on activity in another domain. The source is a level that
is high at every edge at which the source changes a value that the gated
region reads, and for at least two cycles after. It crosses through a
two-flop synchronizer on the ungated clock of the reading domain, and a
2-bit tail counter there keeps the wake high for three more edges after the
synchronized level falls. The synchronizers, the tail counters and the
3-cycle stretch of read_active are in clock_control. The levels are listed
below.

================================  =========================  ==============  ==========================
Level                             Source, high while         Reading gate    Values it covers
================================  =========================  ==============  ==========================
csi_active                        unpacker_enable            u_gate_status   CSI event Gray counters
rx_active                         receiver enable            u_gate_status   CONFIG_DROPPED Gray
                                                                             counter
read_active                       packetizer_enable, a       line write      Read pair pointer,
                                  descriptor head load       gate            descriptor read pointer
                                  pending or just done, and
                                  3 clk_mac cycles after
================================  =========================  ==============  ==========================

A counted event in clk_csi or clk_rx always falls at an edge that its own
gated region passes, since the event pulse is a register of that region and is
cleared at its next edge. Each level is therefore high from at least two
source edges before the change of a covered value to one source edge after it.
It can fall one source cycle after the change, which at clk_rx is one clk_mac
cycle, so the synchronized level alone does not cover the reading edges after
the change. The tail covers the fall. read_active is stretched on clk_mac
because a one-cycle clk_mac level can fall between two clk_csi edges.

Let the value change at source edge c and let r1, r2, ... be the next edges
of the reading clock. The level rose at least two source edges before c,
which is at least 16 ns, so its synchronized copy is high by r1 or r2 and
the gate passes r2 or r3 onwards. The level falls no earlier than one source
cycle after c, its synchronized copy falls no earlier than r2, and the tail
holds the wake for three more edges, so the gate passes every edge up to r6
at least. The first synchronizer stage of the data takes the new value at
r1, or at r2 if r1 resolves to the old one, the second stage at r3 at the
latest, and the read register at r4. If the gate was closed at r1 or r2,
the value has settled by the first edge that the gate passes, and the two
stages take it at the first two. Each level rises ahead of the first change
that it covers, at least seven clk_csi cycles before the first CSI event of
a packet, at least 15 clk_rx cycles before a configuration frame can be
counted, and with the descriptor head load, before the packetizer reads its
first pair.

2.5 Hazards
-----------

The cases below were worked through the gates of section 2.1.

===========================================  ==============================================
Case                                         Handling
===========================================  ==============================================
Express word with the egress gate closed     x_pending is always-on state. Handshake at
                                             edge 0, enable at 1, first egress edge 2,
                                             first preamble byte after edge 3, as before
                                             (merge chapter, section 4.3)
pcs_tx_hold in the cycle after a wake-up     The hold register is on the ungated clk_mac,
                                             so at the first egress edge it holds the
                                             value of the edge before
Status read in blanking                      A new sts_addr wakes the status gate, so the
                                             read register loads at the second edge as
                                             always. The synchronized counts have settled
                                             (section 2.4)
Configuration frame while clk_rx is gated    cfg_rx_dv from the port wakes the receiver
                                             gate at the edge at which the input
                                             register takes the first byte, so the parser
                                             is clocked for it (configuration chapter)
PPI burst while clk_csi is gated             As before, through the always-on input and
                                             delay stage (unpacker chapter, section 7).
                                             The line write gate opens with the unpacker
One domain's reset with a gate closed        Every unit flip-flop clears on its
                                             asynchronous pin, which needs no clock. The
                                             enable flip-flops reset to 1, so each region
                                             of that domain is clocked while the reset is
                                             held and at the first edge after it
rst_csi_n alone, clk_mac gates closed        map_valid falls, and the STATUS copy follows
                                             on the ungated clk_mac and wakes the status
                                             gate. The map copy request toggles on the
                                             ungated clk_mac. No gated clk_mac value
                                             changes. csi_active rises and opens the
                                             status gate for a few edges
rst_mac_n                                    Clears every region in all three domains.
                                             Every gate whose enable flip-flop it resets
                                             (section 2.2) opens. u_gate_unpacker is set
                                             only by csi_rst_n, and the CSI event
                                             counters on clk_unpack clear on their
                                             asynchronous pins without a clock edge
Scan shift                                   scan_en opens all thirteen gates.
                                             test_mode bypasses the reset synchronizers,
                                             so the enable flip-flops and tail counters
                                             shift like other scan flip-flops
Credit after gaps of 1, 2, many edges and    Shaper chapter, section 2.2
beyond the gap count
===========================================  ==============================================

2.6 Reset of one domain with a gate closed
------------------------------------------

The effect on each new gate of one reset port held low while the gate is
closed is given below. In every case the region's flip-flops that the reset
clears do so on their asynchronous pins without a clock edge.

==================  ==============================  ==============================  ==============================
Gate                rst_mac_n                       rst_csi_n alone                 rst_rx_n alone
==================  ==============================  ==============================  ==============================
u_gate_credit       Enable set, credits and gap     No effect                       An open command transfer
                    count cleared                                                   still completes and wakes it
u_gate_queue        Enable set, queue cleared       No effect                       No effect
u_gate_control      Enable set, registers and       The map copy restarts from the  As for u_gate_credit
                    counters cleared                ungated handshake and reads
                                                    held registers
u_gate_status       Enable set, synchronizers and   csi_active rises with the       rx_active rises with the
                    read register cleared           unpacker enable and opens the   receiver enable and opens the
                                                    gate for a few edges, counts    gate for a few edges, counts
                                                    unchanged                       unchanged
u_gate_line_write   Enable set by csi_mac_rst_n,    Enable set, an open line is     No effect
                    write side cleared              closed at the next edge
u_gate_receiver     Enable set by rx_rst_n and      No effect                       Enable set, parser and pending
                    rx_mac_rst_n, receiver and                                      count cleared, committed
                    FIFO write side cleared                                         pointer kept
==================  ==============================  ==============================  ==============================

=============================================================================
Cadair-CTB specification
=============================================================================

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It sits between a two-lane CSI-2 receiver and the on-die
1000BASE-T1 PCS. Each pixel line becomes one IEEE 1722 or RFC 4175 frame,
stamped with a sequence number and a gPTP presentation time, queued per
stream, shaped by a credit-based shaper per stream and merged with express
frames from the control processor by IEEE 802.3br frame preemption. The
block is one flat level, ``ctb``, built in IHP SG13G2 at a 125 MHz core
clock with eight SRAM macros and a planned, gated clock trunk.

What is seen at the ports and registers is specified in the interface
specification, and each unit is specified in detail in the chapters of
section 10.

1. Data path
============

Pixel data flows west to east through the units below, in this order.

=================  ===========  ================  =============================================
Unit               Clock        Clock region      Function
=================  ===========  ================  =============================================
csi_unpacker       clk_csi      unpacker          Lane alignment, header ECC, CRC-16, stream
                                                  map, pixel packing into 32-bit words
line_buffer        both         line write,       1,024 words in two 512x32 two-port macros,
                                packetizer,       descriptor and timestamp FIFOs
                                always-on
packetizer         clk_mac      packetizer        Header from the template, stamps, payload
                                                  realignment, writes the queue
frame_queue        clk_mac      queue,            Four 512x64 banks, per-stream regions,
                                bank 0 to 3       committed frames
stream_shaper      clk_mac      credit, egress    Credit per stream, lowest eligible pick
express_ingress    clk_mac      always-on         AXI4-Stream into the 256x32 express queue
preemption_merge   clk_mac      egress            IEEE 802.3br MAC merge and PCS byte lane
config_receiver    clk_rx       receiver          Configuration frame parse and FCS check
command_fifo       both         receiver,         16 commands, committed pointer handshake
                                control
config_registers   clk_mac      control,          Register file, template writes, CSI map
                                always-on
status_port        all          status, control,  Event counters and the read port
                                unpacker,
                                receiver
clock_control      all          always-on         Regional gate enables and gates
reset_control      all          always-on         Reset synchronizers
=================  ===========  ================  =============================================

The design parameter ``STREAMS`` sets the number of streams. Any value from
4 to 8 builds, with the same line rate. The block is built with
``STREAMS = 8``, the value whose synthesized size comes nearest the planned
31,000 cells (section 9).

2. Memories
===========

The eight macros are listed below. Each sits behind a wrapper that ties its
BIST inputs off, ties its delay select to 1 and turns it off in test mode.

======================  =================================  ===========  =====================================
Instance                Macro                              Clock        Users
======================  =================================  ===========  =====================================
line buffer, even, odd  RM_IHPSG13_2P_512x32_c2_bm_bist    csi, mac     unpacker writes, packetizer reads
template                RM_IHPSG13_1P_64x64_c2_bm_bist     mac, gated   packetizer reads, configuration writes
queue bank 0 to 3       RM_IHPSG13_1P_512x64_c2_bm_bist    mac, gated   packetizer writes, merge reads
express queue           RM_IHPSG13_1P_256x32_c2_bm_bist    mac          ingress writes, merge reads
======================  =================================  ===========  =====================================

At the slow corner a 512-word macro gives read data 6.5 to 6.7 ns after its
clock, or 6.8 to 7.0 ns with the 5% derate. Every macro output therefore goes
straight into a capture register placed at the macro's pins, and crosses the
block in a later pipeline stage.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are asynchronous to each other. Their periods and
uncertainties are given below.

=========  ====================  ================  =======================  ==========
Clock      Period                Setup, hold unc.  Domain                   Pin side
=========  ====================  ================  =======================  ==========
clk_mac    8.0 ns                0.24, 0.05 ns     core and byte lane       east
clk_csi    10.0 ns               0.30, 0.05 ns     unpacker, write side     west
clk_rx     7.999 ns              0.24, 0.05 ns     configuration receiver   north
=========  ====================  ================  =======================  ==========

clk_rx is 125 MHz plus 100 ppm, its fastest case. In scan shift all three
clock ports run at 25 MHz under the same names.

3.2 Resets
----------

Each domain's reset port passes through a two-flop synchronizer clocked by
the domain's own clock, so the domain's flip-flops are cleared and released
at clock edges. A reset of one domain reaches another domain only through a
synchronizer of that domain. Pointers and counters that cross domains are
reset only when both of their sides are, so a reset of one side alone never
makes a crossing value jump. The effect of each reset alone is given in the
interface specification, section 1.2, and the mechanisms in the clocks and
resets chapter.

3.3 Modes
---------

The block is signed off in two modes. In ``func`` scan_en and test_mode are
low. In ``shift`` both are high. test_mode then bypasses the reset
synchronizers and turns the macros off, and scan_en opens every clock gate.
There are 8 scan chains: 0 to 5 on clk_mac, 6 on clk_csi and 7 on clk_rx. No
chain crosses a domain, and none ends on a synchronizer's first stage.

4. Clock trunk and regional gates
=================================

clk_mac enters at the middle of the east edge and runs along the spine to a
trunk centre near the queue column. From there balanced branches feed the
regional gates and the always-on taps, so that the west and east ends see the
same latency. Each gate is an integrated clock gate at its region's entry,
with its enable registered one cycle ahead. The gates are listed below, and
their wake terms are given in the unit chapters.

=========================================  ==========================  ======================================
Gate                                       Region                      Enable
=========================================  ==========================  ======================================
u_clock_control/u_gate_packetizer          packetizer, template        descriptor waiting, line in progress,
                                                                       template write pending
u_clock_control/u_gate_bank_0 to _3        bank macro and registers    address load to data capture, write
                                                                       buffer not empty
u_clock_control/u_gate_egress              pick register and merge     frame queued, express pending, frame
                                                                       or IPG in progress
u_clock_control/u_gate_credit              shaper credits              egress wake, commit word taken or
                                                                       buffered, command arriving, every
                                                                       16th edge while a credit recovers
u_clock_control/u_gate_queue               queue pointers, counts,     packetizer, egress or any bank
                                           write buffers               wake
u_clock_control/u_gate_control             register file, command      command arriving or waiting,
                                           FIFO read side, clk_mac     packetizer or egress wake
                                           event counters
u_clock_control/u_gate_status              status synchronizers,       CSI or receiver activity and a tail,
                                           read register               new read address, any change of a
                                                                       readable value
u_clock_control/u_gate_unpacker            unpacker datapath, CSI      lane active, packet in progress
                                           event counters
u_clock_control/u_gate_line_write          line buffer write side      unpacker wake, write pending, read
                                                                       side activity and a tail
u_clock_control/u_gate_receiver            configuration receiver,     cfg_rx_dv, frame in progress,
                                           command FIFO write side     commit handshake open
=========================================  ==========================  ======================================

The always-on part of each clock keeps only what must see every edge or
decides a wake. On clk_mac that is the express ingress and its macro, the
line buffer's synchronizers, time FIFO and descriptor head, the map copy
handshake, the command request synchronizer, the status read address and
STATUS copy, the gate enables, the credit gap count and the shaper's gap
steps, the activity synchronizers and tails, the reset synchronizers and the
pcs_tx_hold port register. On clk_csi it is the PPI input and delay
registers, whose data bytes load only with valid, the CSI-side map copy, the
read activity synchronizer and the gate enables, and on clk_rx the cfg_rxd,
cfg_rx_dv and cfg_rx_er input registers and the gate enable. In the
synthesis netlist 966 flip-flops are left on the ungated clk_mac (3,542
before the change), 194 on clk_csi (805) and 15 on clk_rx (1,404). Of these
only 98, 24 and 15 load at every edge, and the rest sit behind synthesis
clock gates and stop while they hold. The clocks and resets chapter, section
2.1, gives the breakdown together with the hazards that the new gates raise.
The always-on tree and its balancing pads must be rebuilt for these sinks,
181 clock loads in the synthesis netlist (134 on clk_mac, 31 on clk_csi and
16 on clk_rx, counting flip-flops, gate clock pins and the express macro),
so that no buffer is kept for sinks that have moved behind a gate, and the
always-on trees of clk_mac get no balancing pads.

The idle share after the change is estimated below from the power analysis
of run r04 (17.15 mW idle, 23.53 mW full load). Each row removes the
always-on clock power of the loads that the gate stops in blanking, with the
tree as built (a buffer stops only when all its loads stop). The full-load
column keeps the share of each gate's clock that still runs under load,
taken from the measured duty of the gate that it follows (egress 100%,
unpacker 60%), and the express return registers stop under load as in
blanking. The credit row reuses the analysis' figure for a credit clock
at 1/16 of the rate. These are estimates, not results of a run of the
changed design. The status gate's wake contains control_enable, which
contains the egress wake, so under load the status gate passes every edge
and its full-load change is taken as zero (its own clock pin is left out).

===========================================  ===============  ===============  ========
Change                                       Idle, mW         Full load, mW    Share
===========================================  ===============  ===============  ========
Run r04                                      17.15            23.53            72.9%
Credit gate, recovery every 16th edge        -2.95            0                60.3%
Status gate                                  -3.62            0                45.0%
Queue gate                                   -2.93            +0.03            32.5%
Control gate                                 -1.02            +0.03            28.1%
Express read return on enables               -0.50            -0.50            26.5%
Line write and receiver gates                -1.83            -0.50            19.0%
Always-on tree rebuilt for its loads         -1.53            -1.53            13.2%
===========================================  ===============  ===============  ========

The estimate rests on the r04 analysis and on the r04 tree. The run that the
change must bring down is r09 (70.5%), whose tree differs, so the tree row
in particular is uncertain. The figure that counts is the sign-off's
idle-power result on the routed run of the changed design, not this
estimate and not a reworking of the r09 analysis. Without the rebuilt tree
the estimate stays near 19%.

The tree targets at the slow corner with extracted parasitics are: every
clk_mac sink at 2.4 ns plus or minus 0.25 ns (insertion at most 2.65 ns
against the limit of 2.7 ns, skew 0.5 ns against 0.6 ns), the 11 PCS port
flip-flops between 2.2 and 2.6 ns, and every clk_csi and clk_rx sink within
2.7 ns with skew under 0.6 ns. Macro clock pins count as sinks. A macro's
clock pin and its capture registers share one leaf driver.

5. Budgets
==========

The main budgets are derived at the slow corner with 5% derates.

=========================  =================================================================
Path                       Budget
=========================  =================================================================
Line buffer read           8.0 - 0.24 (uncertainty) - 7.0 (macro) - 0.31 (setup) = 0.45 ns
                           for wire and skew into the capture register
Bank read                  about 0.6 ns on the same terms
Byte lane out              port flop at 2.6 ns + 0.4 clock to output + 0.3 wire and buffer
                           = 3.3 ns, against 5.2 - 0.24 = 4.96 ns
Byte lane in               2.1 ns for buffer and wire after 7.6 ns
Gate enable                gate clock pin at about 1.4 ns, enable source at 2.4 ns: about
                           6.6 ns for the enable path. The status gate's sts_addr term
                           leaves about 3.5 ns after the 4.0 ns input delay
Shaper                     8 credit updates (select of IDLE_SLOPE or its registered product
                           with the 4-bit gap count, 14-bit add, 10-bit step, saturate,
                           sign) and an 8-way pick, about 3.5 ns
=========================  =================================================================

The PCS clocks its own flip-flops 2.4 ns after the clk_mac pin and keeps
5.2 ns on each side of that edge. Against the pin the input therefore arrives
by 2.4 + 5.2 = 7.6 ns, and the output is due 8.0 + 2.4 - 5.2 = 5.2 ns after
the edge, that is 2.8 ns before the next one. These maximum delays stand at
every corner. For hold, the constraints take the PCS's edge at 2.4 ns at the
slow corner and at the port flip-flops' mean arrival at the fast corner, and
never earlier than the pin for outputs. The byte lane has no timing
exception.

6. Throughput and capacity
==========================

A 1,518-byte frame takes 8 + 1,518 + 12 = 1,538 byte cycles on the lane, so
egress needs one 64-bit word every 8 cycles. The packetizer writes up to one
word a cycle, so a bank can be asked for 1.125 accesses a cycle when it is
read and written at once. Reads have priority, and the write buffer stalls
the packetizer about one cycle in eight. The line buffer is read at 8 bytes
per clk_mac cycle (1,000 MB/s) and written at 2 bytes per clk_csi cycle
(200 MB/s), so the packetizer keeps up with the sensor on average.

At 8 streams each bank holds two regions of 256 words (2,048 bytes). A region
holds one 1,518-byte frame and 530 bytes of the next. The region sizes at 4
to 8 streams are given below.

=========  =====================  ===========================
STREAMS    Streams per bank       Region words (bytes)
=========  =====================  ===========================
4          1, 1, 1, 1             512 (4,096)
5          2, 1, 1, 1             256 and 512
6          2, 2, 1, 1             256 and 512
7          2, 2, 2, 1             256 and 512
8          2, 2, 2, 2             256 (2,048)
=========  =====================  ===========================

7. Floorplan
============

The floorplan, power grid and pin plan are given in the floorplan chapter.

8. Size
=======

The first synthesis of the full RTL gave the cell counts below (flow
synthesis script, slow-corner mapping, mapping buffers included). Registers
that load on a common enable of 8 or more flip-flops get a clock gate of
their own in synthesis, which replaces their enable multiplexers and stops
them while they hold. Without those gates the block was 39,929 cells at
``STREAMS = 4`` and about 6,000 more at 8.

==================  ==============  ==============
Unit                STREAMS = 8     STREAMS = 4
==================  ==============  ==============
status_port         6,183           4,944
frame_queue         4,943           3,561
packetizer          4,639           4,175
command_fifo        3,411           3,411
csi_unpacker        3,085           3,012
preemption_merge    2,521           2,588
line_buffer         2,196           2,196
stream_shaper       2,046           1,033
config_registers    1,962           1,001
express_ingress     674             710
config_receiver     615             614
others              61              61
total               32,336          27,306
flip-flops          8,784           7,716
clock gates         216             180
==================  ==============  ==============

``STREAMS = 8`` comes nearest the planned 31,000 cells and is used. Most of
the size is flip-flop storage that the specification asks for: the command
FIFO (1,184 flip-flops), the event counters and their Gray synchronizers
(about 1,250), and the per-bank write buffers and capture registers.

9. RTL freeze
=============

The RTL was first frozen at commit 7fee403, placed in run r06, and those
figures set the outline, which the specification's limits now hold. The
idle-power change of W-8 in the review table (section 4 and the unit
chapters, with the idle-power report of run r09 as its reason) moved the
freeze to commit 371788b. The second idle-power change (section 5 of the
review table, with r17's idle-power report as its reason) moved it to commit
864b144. After the freeze a change of the RTL needs a reason from a report, a
review or a failing test, given in its commit.

The outline was derived from the first freeze as follows.

==========================================  ======================
Item                                        Value
==========================================  ======================
Standard-cell area, placed (r06)            860,975 um2
Standard-cell area with scan, tree, repair  954,262 um2
Macro area                                  1,001,688 um2
Core at 53% utilization                     3.690 mm2
Core at 3:2, on the site and row grid       2,355.36 x 1,561.14 um
Die, with the core margins                  2,375.52 x 1,583.82 um
==========================================  ======================

The core is the cell area after the clock stage plus the macro area,
divided by 0.53. Its height is 413 rows of 3.78 um and its width 4,907
sites of 0.48 um, chosen so that the die with its margins (10.08 um east and
west, 11.34 um north and south) is 3:2 to within one site (3,762,365 um2,
under the limit of 3,777,000 um2). The flow takes the core from one setting
and the floorplan check holds it there.

The RTL of the third freeze fills the same outline as below, from run r19.
The gap steps' multipliers added about 1,150 cells to the second freeze.

==========================================  ======================
Item                                        Value
==========================================  ======================
Standard-cell area, placed                  896,889 um2
Standard-cell area after the clock stage    994,177 um2
Utilization after the clock stage           54.3%
==========================================  ======================

10. Chapters
============

.. toctree::
   :maxdepth: 1

   interface
   spec/unpacker
   spec/line_buffer
   spec/packetizer
   spec/frame_queue
   spec/shaper
   spec/express
   spec/merge
   spec/configuration
   spec/status
   spec/clocks_resets
   spec/floorplan
   spec/clock_trunk
   spec/checks
   integration
   design_review

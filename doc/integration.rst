=============================================================================
Cadair-CTB integration notes
=============================================================================

``ctb`` is one flat hard block with its own clock trees, reset synchronizers
and power grid, routed on Metal2 to TopMetal1. TopMetal2 is left to the chip,
which feeds the block's supplies from it. Ports and registers are specified
in the interface specification. The outline is fixed by the specification's
limits. The other figures come from the run named with each, r09 or r11
(the latest, with the RTL of the idle-power change). The release run has
not been made, so pin positions can still move by a routing track or two.

1. Outline and pins
===================

The block is 2,375.52 x 1,583.82 um (r11, and every run from commit 0cea417
on; r09 was 2,339.52 x 1,568.70 um). Every signal pin is a
0.20 x 0.72 um rectangle on the block's edge, on Metal3 on the east and west
edges and on Metal4 on the north and south edges. The pin groups of r09 are
listed below, with their position along the edge counted from the south-west
corner.

=====================================  ======  ==========  =====  ==================
Pins                                   Edge    Layer       Count  Position (um)
=====================================  ======  ==========  =====  ==================
rst_mac_n, clk_mac                     east    Metal3      2      y 784.98, 786.66
pcs_tx_en, pcs_tx_er, pcs_tx_hold      east    Metal3      3      y 788.34 to 791.70
pcs_txd[7:0]                           east    Metal3      8      y 793.38 to 805.14
ppi_active, ppi_data, ppi_sync,        west    Metal3      22     y 748.02 to 783.30
ppi_valid
rst_csi_n                              west    Metal3      1      y 784.98
clk_csi                                west    Metal3      1      y 862.26
sts_addr[5:0], sts_rdata[31:0]         north   Metal4      38     x 816.96 to 888.00
ptp_time[63:0]                         north   Metal4      64     x 889.92 to 1,010.88
clk_rx                                 north   Metal4      1      x 1,012.80
rst_rx_n, cfg_rx_dv, cfg_rx_er,        north   Metal4      11     x 1,032.00 to 1,051.20
cfg_rxd[7:0]
exp_tdata, exp_tkeep, exp_tlast,       north   Metal4      39     x 1,830.72 to 1,903.68
exp_tready, exp_tvalid
scan_en, scan_in[7:0], scan_out[7:0]   south   Metal4      17     x 703.68 to 734.40
test_mode                              south   Metal4      1      x 1,170.24
=====================================  ======  ==========  =====  ==================

The LEF abstract obstructs the whole outline on Metal1 to TopMetal1, with
each pin cut out of its own layer's obstruction at that layer's minimum
spacing (0.21 um on Metal3 and Metal4, 1.64 um on TopMetal1). TopMetal2 has
no obstruction and no pin. The chip must not route signals over the block
below TopMetal2.

2. Power
========

VDD and VSS are the block's TopMetal1 straps, which are also its supply pins
in the LEF (USE POWER and USE GROUND). The straps run north to south between
y = 10.71 and 1,557.99 um, 2.2 um wide, with VDD and VSS alternating every
37.8 um. There are 30 VDD and 31 VSS straps in r09.

The chip's TopMetal2 straps must cross the block every 200 um, at
y = 111.34 um and every 200 um above it up to 1,511.34 um, and be joined to
every TopMetal1 strap of their net at each crossing. The static drop was
computed with exactly these feed points, 240 for VDD and 248 for VSS, which
are listed in the sign-off configuration's source file. The specification
allows 3% static drop on each rail of this flat block, taken from the feed
points. r09 used 0.35% (4.24 mV) of it at 22.5 mW. The chip's own grid up to
the feed points is not part of this figure.

3. Clocks and resets
====================

3.1 Clocks
----------

The three clocks are asynchronous to each other. Each enters on its own
pin, and every crossing between them is synchronized inside the block.

=======  ======  ==============  ==============================================
Clock    Edge    Period          Source
=======  ======  ==============  ==============================================
clk_mac  east    8.0 ns          PHY PLL, the same clock as the PCS's
clk_csi  west    10.0 ns         CSI-2 D-PHY byte clock
clk_rx   north   7.999 ns        Receive MAC clock, 125 MHz +-100 ppm
=======  ======  ==============  ==============================================

clk_mac must be taken to the east pin from the same point as the PCS's own
clock, because the byte lane budgets count from the clk_mac pin (section 5).
The block's clock insertion from each pin is given in the Liberty views as
the clock tree path of that pin.

3.2 Resets
----------

rst_mac_n, rst_csi_n and rst_rx_n are active low and may be driven
asynchronously. Each is sampled by two-flop synchronizers without a reset of
their own, so a reset reaches a domain on that domain's clock two to three
edges after the port changes, on assertion as on release. The block's
registers keep unknown values until then, so every clock must run while its
resets are asserted.

The chip's reset controller must meet the rules below.

- At power-up all three resets are asserted together, because the express
  ingress's in-frame bit is cleared only when all three are low at once.
- Each assertion lasts at least four clk_csi cycles (40 ns). During it
  clk_mac and clk_rx give at least five edges and clk_csi at least four,
  which covers the three edges that a synchronizer needs.
- rst_mac_n also resets the clk_rx receiver and the crossing state of the
  other two domains. rst_csi_n and rst_rx_n reset only their own domain.
- Each domain leaves reset two to three of its own edges after its port is
  released.

In scan shift test_mode bypasses the synchronizers, and the resets act
directly.

4. Test
=======

Scan has eight chains from scan_in[7:0] to scan_out[7:0]. Its chain lengths
in r09 are listed below. Lockup latches join segments on different clock
branches and hold no scan bit.

=====  =======  =====  =======
Chain  Clock    Flops  Lockups
=====  =======  =====  =======
0      clk_mac  988    1
1      clk_mac  989    4
2      clk_mac  988    1
3      clk_mac  989    0
4      clk_mac  988    0
5      clk_mac  989    0
6      clk_csi  1,413  1
7      clk_rx   1,404  0
=====  =======  =====  =======

The chains hold 8,748 flip-flops, and the longest holds 1,413.
In shift both scan_en and test_mode are held high and all three clocks run
at 25 MHz (40 ns). test_mode bypasses the reset synchronizers and turns the
SRAM macros off, so their BIST ports are tied off and memory test is left to
the chip. In functional mode scan_en and test_mode must be held low.

5. Timing views and constraints
===============================

5.1 Modes
---------

The block has a functional mode and a scan shift mode. The SDC and Liberty
views of each are given below.

==========  =================  ====================================================
Mode        SDC                Liberty
==========  =================  ====================================================
Functional  ``ctb_func.sdc``   ``ctb_slow.lib``, ``ctb_typical.lib``,
                               ``ctb_fast.lib``
Scan shift  ``ctb_shift.sdc``  none. The block is timed flat in this mode, from
                               the netlist and the SPEF of the corner
==========  =================  ====================================================

The SDC files are the block's own constraints. They source the sign-off
command's clock arrival procedures and are meant for timing the block flat,
one corner in a session, with SIGNOFF_ROLE set to slow, typical or fast. The
copy of the functional SDC in the hand-off names the PCS edge that it sets at
each corner.

5.2 PCS budgets
---------------

The PCS clocks its own flip-flops 2.4 ns after the clk_mac pin at the slow
corner and keeps 5.2 ns on each side of that edge. Against the pin,
pcs_tx_hold therefore arrives by 7.6 ns and the outputs are due 2.8 ns
before the next edge. On the hold side the earliest change of pcs_tx_hold
is taken at the PCS's edge, and an output must not change before that edge.
At the fast corner the PCS's edge is taken at the mean arrival of the
block's own port flip-flops, no later than 2.4 ns. At the typical corner the
slow figures are applied against the register nearest the tree's mean and
moved back by its latency. The PCS's edge that the SDC sets at each corner
of r09 is given below, with the latest arrival of pcs_tx_hold.

=======  ========  ==============
Corner   PCS edge  pcs_tx_hold by
=======  ========  ==============
slow     2.400 ns  7.600 ns
typical  2.288 ns  7.713 ns
fast     1.244 ns  7.600 ns
=======  ========  ==============

If the chip's PCS is clocked elsewhere, the hold sides must be checked
again.

The other port groups are timed against the mean arrival of their domain's
registers, with the budgets of the interface specification.

5.3 Liberty views
-----------------

The Liberty views hold setup and hold arcs of the inputs and clock-to-output
arcs of the outputs against clk_mac, clk_csi and clk_rx, with the PCS byte
lane among them, and the clock tree path of each clock. scan_en and
test_mode have no arcs, since the functional SDC holds them low.
They were written from the functional SDC without its driving cells, one
corner in a session, and the clocks must be propagated where they are used.

Each view was read back in OpenSTA, timed with the same SDC and its 5%
derates, and its arcs were compared with the routed database at the same
corner with that corner's SPEF. On r09 every timed port has its arcs on both
sides, and every setup, hold and earliest clock-to-output figure differs by
more than 20 ps. The differences are given below as the Liberty's figure
less the database's.

=======  ==========================  ==================  ==================
Corner   Arc                         All ports (ns)      PCS byte lane (ns)
=======  ==========================  ==================  ==================
slow     Input setup                 -0.270 to -0.065    -0.205
slow     Input hold                  -0.224 to -0.066    -0.203
slow     Clock-to-output, latest     +0.046 to +0.106    +0.094 to +0.098
slow     Clock-to-output, earliest   +0.070 to +0.148    +0.140 to +0.148
typical  Input setup                 -0.167 to -0.041    -0.128
typical  Input hold                  -0.139 to -0.042    -0.128
typical  Clock-to-output, latest     +0.029 to +0.066    +0.060 to +0.063
typical  Clock-to-output, earliest   +0.047 to +0.101    +0.096 to +0.101
fast     Input setup                 -0.112 to -0.028    -0.086
fast     Input hold                  -0.093 to -0.029    -0.087
fast     Clock-to-output, latest     +0.019 to +0.043    +0.039 to +0.041
fast     Clock-to-output, earliest   +0.035 to +0.074    +0.071 to +0.074
=======  ==========================  ==================  ==================

The model's setup and hold arcs carry no on-chip variation derate, while the
block's SDC derates the paths behind them by 5%, and the timer does not
derate a check arc. The chip must therefore add the setup and hold
differences above as margin at each input, up to 0.27 ns at slow. The model
has a single clock-to-output arc for each output, taken from the latest
path, so the earliest change of an output comes up to 0.148 ns sooner than
the model says. A hold check at the receiving side, the PCS among them, must
allow for that or be timed flat. The latest clock-to-output is pessimistic
by at most 0.106 ns. The reset ports carry setup arcs in the model, while
the SDC bounds them with a maximum delay only. These differ by up to 0.179
ns in the same direction as the input setup arcs. The comparison is written
to the flow's reports as ``liberty_check.rpt``.

6. Power figures
================

Sign-off gave 22.5 mW for r09 at the typical corner, in the full-load window
of the bench's sustained workload (``+test=workload``). On r11, with the RTL
of the idle-power change, the project's idle-power check measured 21.24 mW
of standard-cell power in that window and 5.21 mW in vertical blanking, a
share of 24.5% against the specification's 18% (70.5% on r09). The blanking
window covers 2,500 clk_mac cycles after the link has gone quiet. The share
is open.

7. Views
========

``make handoff`` writes the views below from the final database into the
flow's hand-off folder. Each was checked as its last column says.

==================  ======================================  ========================================
View                Content                                 Checked with
==================  ======================================  ========================================
``ctb.gds``         Full layout with fill, the kit's cell   Sign-off's DRC and LVS (r09)
                    and SRAM layouts merged, top cell ctb
``ctb.lef``         Abstract with pins, supply straps and   ``abstract_lef.py``: outline, every pin
                    obstructions                            on an edge, supplies on TopMetal1 only,
                                                            nothing on TopMetal2
``ctb_*.lib``       Functional timing model at slow,        Read back in OpenSTA and compared with
                    typical and fast                        the database (section 5.3)
``ctb.v``           Netlist with scan, without fill         Scan shift check (r09). Sign-off's gate
                                                            simulation and RTL match ran on the
                                                            same database (r09)
``ctb_pg.v``        The same netlist with VDD and VSS       Written in the same session as
                    connections                             ``ctb.v``. Not checked on its own
``ctb_*.spef``      Parasitics at slow, typical and fast    Read by the Liberty sessions. Not
                                                            compared with sign-off's own extraction
``ctb_func.sdc``,   Constraints of each mode, as committed  Sign-off's constraint checks on the
``ctb_shift.sdc``   with a header of corner figures         committed files (r09)
==================  ======================================  ========================================

The slow and fast SPEF are the nominal extraction with the capacitance scaled
by 1.12 and 0.88, as sign-off scales it. The typical SPEF is the nominal
extraction itself.

8. Neighbours
=============

The express source must meet the cut-through rule of the interface
specification, section 7. The configuration frames come from the receive
MAC on clk_rx with the destination address 02-43-54-42-00-01 and EtherType
0x88B5, at least 2 us apart.

9. Open items
=============

The block is not signed off. Its open items on r11 are listed below.

=============================  ====================================================
Item                           State on r11
=============================  ====================================================
Slew                           10 pins over the 1 ns limit at slow, worst 1.192 ns
Clock slew at typical          286.7 ps against 150 ps on 23 clock pins
clk_mac insertion and skew     3.704 ns against 2.7 ns, skew 1.212 ns against
(slow)                         0.6 ns. clk_rx skew 0.787 ns
PCS port flip-flops (slow)     2.654 to 2.710 ns after the pin, against 2.2 to
                               2.6 ns
Trunk routing                  The eco stage's router reworks trunk nets. Routed
                               again with their rule they leave 29 spacing breaks
                               and one antenna ratio of 543.68
Crossings                      One gate enable unlisted (entry renamed since, not
                               yet run)
Idle power                     24.5% of full load against 18% (section 6)
Liberty views                  Setup and hold arcs without derate, and a single
                               clock-to-output arc per output (section 5.3)
DRC                            Not finished on r11 when these notes were written.
                               r10 failed it only on trunk shapes. LVS and IR drop
                               (0.11%) pass on r11
=============================  ====================================================

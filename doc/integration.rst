=============================================================================
Cadair-CTB integration notes
=============================================================================

``ctb`` is one flat hard block with its own clock trees, reset synchronizers
and power grid, routed on Metal2 to TopMetal1. TopMetal2 is left to the chip,
which feeds the block's supplies from it. Ports and registers are specified
in the interface specification. The outline is fixed by the specification's
limits. The other figures come from r22, the run of release 1.1, which
passed the sign-off command in both modes. The block is not signed off,
because the project's clock tree check fails on it (section 9).

1. Outline and pins
===================

The block is 2,375.52 x 1,583.82 um, as in every run from commit 0cea417 on.
Every signal pin is a 0.20 x 0.72 um rectangle on the block's edge, on
Metal3 on the east and west edges and on Metal4 on the north and south
edges. The pin groups of r22 are listed below, with the centre of each pin
along the edge counted from the south-west corner.

=====================================  ======  ==========  =====  ======================
Pins                                   Edge    Layer       Count  Position (um)
=====================================  ======  ==========  =====  ======================
rst_mac_n, clk_mac                     east    Metal3      2      y 791.70, 793.38
pcs_tx_en, pcs_tx_er, pcs_tx_hold      east    Metal3      3      y 795.06 to 798.42
pcs_txd[7:0]                           east    Metal3      8      y 800.10 to 811.86
ppi_active, ppi_data, ppi_sync,        west    Metal3      22     y 754.74 to 790.02
ppi_valid
rst_csi_n, clk_csi                     west    Metal3      2      y 791.70, 793.38
sts_addr[5:0], sts_rdata[31:0]         north   Metal4      38     x 834.24 to 905.28
ptp_time[63:0]                         north   Metal4      64     x 907.20 to 1,028.16
clk_rx                                 north   Metal4      1      x 1,030.08
rst_rx_n, cfg_rx_dv, cfg_rx_er,        north   Metal4      11     x 1,049.28 to 1,068.48
cfg_rxd[7:0]
exp_tdata, exp_tkeep, exp_tlast,       north   Metal4      39     x 1,867.20 to 1,940.16
exp_tready, exp_tvalid
scan_en, scan_in[7:0], scan_out[7:0]   south   Metal4      17     x 713.28 to 744.00
test_mode                              south   Metal4      1      x 1,187.52
=====================================  ======  ==========  =====  ======================

The LEF abstract obstructs the whole outline on Metal1 to TopMetal1, with
each pin cut out of its own layer's obstruction at that layer's minimum
spacing (0.21 um on Metal3 and Metal4, 1.64 um on TopMetal1). TopMetal2 has
no obstruction and no pin. The chip must not route signals over the block
below TopMetal2.

Each signal pin carries the antenna areas of the cells on its net inside the
block, summed from the kit's cell LEF: ANTENNAGATEAREA for the gates that an
input reaches, and ANTENNADIFFAREA for an output's driver and for any antenna
diode on the net. The block's own wire from the pin to those cells is not
counted, so the chip's router weighs only its own metal against them.
exp_tkeep[0] reaches no cell and carries neither figure.

2. Power
========

VDD and VSS are the block's TopMetal1 straps, which are also its supply pins
in the LEF (USE POWER and USE GROUND). The straps run north to south between
y = 10.71 and 1,573.11 um, 2.2 um wide, with VDD and VSS alternating every
37.8 um. There are 31 VDD and 31 VSS straps in r22.

The chip's TopMetal2 straps must cross the block every 200 um, at y = 111.34
um and every 200 um above it up to 1,511.34 um, and be joined to every
TopMetal1 strap of their net at each crossing. The static drop was computed
with exactly these feed points, 248 on each net, which are listed in the
sign-off configuration's source file. The specification allows 3% static
drop on each rail of this flat block, taken from the feed points. On r22 the
worst drop is 0.128% (1.54 mV) on VDD, at 22.04 mW. The chip's own grid up to the
feed points is not part of these figures.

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
in r22 are listed below. Lockup latches join segments on different clock
branches and hold no scan bit.

=====  =======  =====  =======
Chain  Clock    Flops  Lockups
=====  =======  =====  =======
0      clk_mac  1,017  1
1      clk_mac  1,018  0
2      clk_mac  1,018  6
3      clk_mac  1,017  1
4      clk_mac  1,018  1
5      clk_mac  1,018  1
6      clk_csi  1,418  2
7      clk_rx   1,405  1
=====  =======  =====  =======

The chains hold 8,929 flip-flops, and the longest holds 1,418. The scan
shift check passed every chain on r22 in 1,482 shift cycles.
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
At the fast and typical corners the PCS's edge is taken at the mean arrival
of the block's own port flip-flops, no later than 2.4 ns. The PCS's edge
that the SDC sets at each corner of r22 is given below, with the latest
arrival of pcs_tx_hold.

=======  ========  ==============
Corner   PCS edge  pcs_tx_hold by
=======  ========  ==============
slow     2.400 ns  7.600 ns
typical  1.722 ns  7.600 ns
fast     1.154 ns  7.600 ns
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
corner with that corner's SPEF. On r22 every timed port has its arcs on both
sides, and every setup, hold and earliest clock-to-output figure differs by
more than 20 ps. The differences are given below as the Liberty's figure
less the database's.

=======  ==========================  ==================  ==================
Corner   Arc                         All ports (ns)      PCS byte lane (ns)
=======  ==========================  ==================  ==================
slow     Input setup                 -0.248 to -0.072    -0.201
slow     Input hold                  -0.200 to -0.089    -0.200
slow     Clock-to-output, latest     +0.046 to +0.104    +0.095 to +0.097
slow     Clock-to-output, earliest   +0.071 to +0.138    +0.135 to +0.138
typical  Input setup                 -0.155 to -0.045    -0.125
typical  Input hold                  -0.126 to -0.055    -0.126
typical  Clock-to-output, latest     +0.029 to +0.066    +0.062
typical  Clock-to-output, earliest   +0.048 to +0.093    +0.092 to +0.093
fast     Input setup                 -0.098 to -0.031    -0.084
fast     Input hold                  -0.085 to -0.038    -0.085
fast     Clock-to-output, latest     +0.019 to +0.042    +0.040
fast     Clock-to-output, earliest   +0.036 to +0.068    +0.066 to +0.067
=======  ==========================  ==================  ==================

The model's setup and hold arcs carry no on-chip variation derate, while the
block's SDC derates the paths behind them by 5%, and the timer does not
derate a check arc. The chip must therefore add the setup and hold
differences above as margin at each input, up to 0.248 ns at slow. The
model has a single clock-to-output arc for each output, taken from the
latest path, so the earliest change of an output comes up to 0.138 ns sooner
than the model says. A hold check at the receiving side, the PCS among them,
must allow for that or be timed flat. The latest clock-to-output is
pessimistic by at most 0.104 ns. The reset ports carry setup arcs in the
model, while the SDC bounds them with a maximum delay only. These differ by
up to 0.167 ns in the same direction as the input setup arcs. The
comparison is written to the flow's reports as ``liberty_check.rpt``.

6. Power figures
================

Sign-off gave 22.04 mW for r22 at the typical corner, in the full-load
window of the bench's sustained workload (``+test=workload``). The
project's idle-power check measured 21.60 mW of standard-cell power in that
window and 3.65 mW in vertical blanking, a share of 16.9% against the
specification's 18%. The blanking window covers 2,500 clk_mac cycles after
the link has gone quiet.

In blanking the clock network draws 2.10 of the 3.65 mW. The always-on part
of each clock tree keeps running and takes 2.05 mW of it, while the 13 gated
trees take 0.05 mW together. The largest rows of the check's clock table are
given below.

=================  ======  =====  =============
Tree               Cells   Count  Blanking (mW)
=================  ======  =====  =============
clk_mac always-on  buffer  283    1.031
clk_mac always-on  pad     46     0.257
clk_mac always-on  trunk   5      0.210
clk_csi always-on  buffer  64     0.161
clk_rx always-on   buffer  6      0.107
clk_mac always-on  gate    35     0.067
All clock trees                   2.102
=================  ======  =====  =============

The 46 pads on the always-on part of clk_mac are the chains ahead of the
regional gates and of the always-on tap (45), and pcs_tx_hold's one. Moved
behind their gates, the gates' chains would stop in blanking (about 0.2 mW).
That was not tried.

7. Views
========

``make handoff`` writes the views below from the final database into the
flow's hand-off folder. Each was checked as its last column says.

==================  ======================================  ========================================
View                Content                                 Checked with
==================  ======================================  ========================================
``ctb.gds``         Full layout with fill, the kit's cell   Sign-off's LVS and DRC (r22)
                    and SRAM layouts merged, top cell ctb
``ctb.lef``         Abstract with pins, supply straps,      ``abstract_lef.py`` (r22): outline,
                    obstructions and antenna areas          every pin on an edge, supplies on
                                                            TopMetal1 only, nothing on TopMetal2,
                                                            every cell on a port net found in the
                                                            cell LEF
``ctb_*.lib``       Functional timing model at slow,        Read back in OpenSTA and compared with
                    typical and fast                        the database (r22, section 5.3)
``ctb.v``           Netlist with scan, without fill         Scan shift check (r22). Sign-off's gate
                                                            simulation and RTL match ran on the
                                                            same database (r22)
``ctb_pg.v``        The same netlist with VDD and VSS       Written in the same session as
                    connections                             ``ctb.v``. Not checked on its own
``ctb_*.spef``      Parasitics at slow, typical and fast    Read by the Liberty sessions. Not
                                                            compared with sign-off's own extraction
``ctb_func.sdc``,   Constraints of each mode, as committed  Sign-off's constraint checks on the
``ctb_shift.sdc``   with a header of corner figures         committed files (r22)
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

The block is not signed off. On r22 the sign-off command passed every
check in both modes. The project's trunk report fails, and its idle-power,
scan shift and four-state checks pass. The open items on r22 are listed
below.

=============================  ====================================================
Item                           State on r22
=============================  ====================================================
clk_mac insertion and skew     2.394 to 3.273 ns against 2.7 ns, skew 0.880 ns
(slow)                         against 0.6 ns. clk_csi skew 0.648 ns, clk_rx
                               skew 0.675 ns
PCS port flip-flops (slow)     2.585 to 2.604 ns for the outputs and 2.709 ns for
                               pcs_tx_hold, against 2.2 to 2.6 ns
Liberty views                  Setup and hold arcs without derate, to be widened by
                               up to 0.248 ns at slow, and a single clock-to-output
                               arc per output, whose earliest change comes up to
                               0.138 ns sooner (section 5.3)
LEF antenna figures            The abstract's areas leave out the block's own wire
                               on each port net (section 1)
DRC density                    Sign-off's DRC did not check density, and the fill
                               was not measured against the kit's density rules
=============================  ====================================================

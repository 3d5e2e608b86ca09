=============================================================================
Cadair-CTB integration notes
=============================================================================

``ctb`` is one flat hard block with its own clock trees, reset synchronizers
and power grid, routed on Metal2 to TopMetal1. TopMetal2 is left to the chip,
which feeds the block's supplies from it. Ports and registers are specified
in the interface specification. The outline is fixed by the specification's
limits. Every figure below comes from r42, the run of release 1.6 (commit
ac7578d). Its sign-off gave SIGNOFF PASS with 29 checks passed and none
failed, and every check of the project passed, the antenna check on the GDS
among them, so the block is signed off.

1. Outline and pins
===================

The block is 2,375.52 x 1,583.82 um, as in every run from commit 0cea417 on.
Every signal pin is a 0.20 x 0.72 um rectangle on the block's edge, on
Metal3 on the east and west edges and on Metal4 on the north and south
edges. The pin groups of r42 are listed below, with the centre of each pin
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
37.8 um. There are 31 VDD and 31 VSS straps.

The chip's TopMetal2 straps must cross the block every 200 um, at y = 111.34
um and every 200 um above it up to 1,511.34 um, and be joined to every
TopMetal1 strap of their net at each crossing. The static drop was computed
with exactly these feed points, 248 on each net, which are listed in the
sign-off configuration's source file. The specification allows 3% static
drop on each rail of this flat block, taken from the feed points. The drop of
r42 at the sign-off power of section 6 is given below.

=====  ==========  ========  ===========================================
Rail   Worst drop  Share     Place
=====  ==========  ========  ===========================================
VDD    1.02 mV     0.085%    clock_pad_542 (1,291.40, 619.60 um)
VSS    0.98 mV     0.082%    output6766 (2,363.49, 736.89 um)
=====  ==========  ========  ===========================================

The chip's own grid up to the feed points is not part of these figures.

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

The clock insertion from each pin is given in the Liberty views as the
clock tree path of that pin, the earliest and latest arrival at the block's
sinks for a rising edge at the pin. The chip's clock tree must allow for it
where it balances the block against its own registers. The figures of
r42 are listed below in ns.

=======  ==============  ==============  ==============
Clock    Slow            Typical         Fast
=======  ==============  ==============  ==============
clk_mac  2.046 to 2.639  1.297 to 1.688  0.880 to 1.162
clk_csi  1.394 to 1.942  0.927 to 1.233  0.650 to 0.838
clk_rx   1.945 to 2.502  1.225 to 1.589  0.817 to 1.076
=======  ==============  ==============  ==============

For comparison, the project's clock trunk report of r42 takes the mean of
each sink's early and late arrival under the 5% derate. At the slow corner
it gives the insertion and skew below, in ns.

=======  =====  ==============  =====
Clock    Sinks  Insertion       Skew
=======  =====  ==============  =====
clk_mac  6,140  2.123 to 2.665  0.542
clk_csi  1,511  1.472 to 1.973  0.501
clk_rx   1,406  2.041 to 2.546  0.505
=======  =====  ==============  =====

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

Scan has eight chains from scan_in[7:0] to scan_out[7:0]. Their lengths in
r42 are listed below. Lockup latches join segments on different clock
branches and hold no scan bit.

=====  =======  =====  =======
Chain  Clock    Flops  Lockups
=====  =======  =====  =======
0      clk_mac  1,020  1
1      clk_mac  1,020  5
2      clk_mac  1,021  1
3      clk_mac  1,020  1
4      clk_mac  1,020  1
5      clk_mac  1,021  1
6      clk_csi  1,507  2
7      clk_rx   1,405  1
=====  =======  =====  =======

The chains hold 9,034 flip-flops, and the longest holds 1,507. The scan
shift check passed every chain on r42 in 1,571 shift cycles.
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
Functional  ``ctb_func.sdc``   ``ctb_slow_late.lib``, ``ctb_slow_early.lib``,
                               ``ctb_typical_late.lib``, ``ctb_typical_early.lib``,
                               ``ctb_fast_late.lib``, ``ctb_fast_early.lib``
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
At the fast and typical corners the PCS's edge is the mean clock arrival of
the 11 PCS port flip-flops, which the SDC finds from the byte lane ports,
and it is never later than 2.4 ns. These budgets assume that the PCS is
clocked from the same clk_mac point as the block's pin, with its 2.4 ns of
insertion at the slow corner, and that the wire between the block's pins
and the PCS is part of the PCS's 5.2 ns. The PCS's edge that the SDC sets
at each corner of r42 is given below, as the hand-off copy of the
functional SDC names it, with the latest arrival of pcs_tx_hold.

=======  ========  ==============
Corner   PCS edge  pcs_tx_hold by
=======  ========  ==============
slow     2.400 ns  7.600 ns
typical  1.406 ns  7.600 ns
fast     0.952 ns  7.600 ns
=======  ========  ==============

These are the edges of the flow's view sessions. Sign-off times the block
with its own extraction, and its sessions of r42 set the edge at 1.440 ns
(typical) and 0.973 ns (fast).

If the chip's PCS is clocked elsewhere, the hold sides must be checked
again. The byte lane has no timing exception.

The other port groups are timed against the mean arrival of their domain's
registers, with the budgets of the interface specification.

5.3 Liberty views
-----------------

Each corner has a late and an early view. Both hold setup and hold arcs of
the inputs and clock-to-output arcs of the outputs against clk_mac, clk_csi
and clk_rx, with the PCS byte lane among them, and the clock tree path of
each clock. The late view's clock-to-output arcs give each output's latest
change, and the early view's its earliest. scan_en and test_mode have no
arcs, since the functional SDC holds them low. The reset ports carry setup
arcs, which stand for the SDC's maximum delay on them.

The chip reads the late view for setup and the latest clock-to-output, and
the early view for hold and the earliest clock-to-output, with the clocks
propagated and the same 5% on-chip variation derate on cell delays that the
block's SDC sets (``set_timing_derate -early 0.95`` and ``-late 1.05``). In
OpenSTA this is ``read_liberty -corner C -max ctb_C_late.lib`` and
``read_liberty -corner C -min ctb_C_early.lib``. No further margin is needed
at the block's ports.

The views start from OpenROAD's timing model of the final database, written
in a session with one corner loaded. That model leaves the derate out of its
setup and hold arcs, because the timer does not derate a check arc, and it
has one clock-to-output arc per output, from the latest path. Every table is
therefore moved by a constant, so that the views read back with the
functional SDC give the routed database's derated figure plus 2 ps, on the
pessimistic side. The construction and the comparison are given in the
project checks' chapter, section 5.

On r42 every figure of the three corners read back between 0 and 0.050 ns
pessimistic, as listed below (``make liberty-check``).

=======  ==========================  =====  ============
Corner   Figure                      Arcs   Pessimism
=======  ==========================  =====  ============
slow     Input setup                 310    0.002 ns
slow     Input hold                  296    0.002 ns
slow     Clock-to-output, latest     102    0.002 ns
slow     Clock-to-output, earliest   102    0.002 ns
typical  every figure as at slow     810    0.002 ns
fast     every figure as at slow     810    0.002 ns
=======  ==========================  =====  ============

Each count takes the rising and falling data of a port apart, and input
setup includes the 14 maximum-delay figures of the resets. The views are
exact only where the chip's conditions are those of the block's SDC. The
input arcs are scalars taken with an ideal input transition, so an input
driven with a slower edge than the SDC's sg13g2_buf_4 inside the block can
need more setup or hold than the view gives. The output tables keep the
model's slope with load, and were matched at the SDC's 20 fF. A chip that
derates by other than 5% gets the difference on the clock-to-output arcs.

6. Power figures
================

Sign-off gave 20.196 mW for r42 at the typical corner, in the full-load
window of the bench's sustained workload (``+test=workload``). Of this,
15.399 mW is internal, 4.780 mW switching and 0.016 mW leakage, with
9.373 mW in the clock network and 0.608 mW in the macros. The project's
idle-power check measured 19.75 mW of standard-cell power in that window
and 3.47 mW in vertical blanking, a share of 17.6% against the
specification's 18%. The blanking window covers 2,500 clk_mac cycles after
the link has gone quiet.

The check puts the clock network at 9.51 mW at full load and 1.82 mW in
blanking. The always-on part of each clock tree keeps running and takes
1.77 mW of it in blanking, while the gated trees below the 13 regional
gates take 0.05 mW together. The check's clock table, summed by tree and
cell kind, is given below.

====================  ======  =====  ==============  =============
Tree                  Cells   Count  Full load (mW)  Blanking (mW)
====================  ======  =====  ==============  =============
clk_mac always-on     buffer  308    0.688           0.713
clk_mac always-on     trunk   6      0.322           0.322
clk_mac always-on     pad     72     0.331           0.331
clk_mac always-on     gate    33     0.093           0.064
clk_csi always-on     all     72     0.306           0.201
clk_rx always-on      all     14     0.138           0.138
Gated trees           buffer  2,935  5.869           0.045
Gated trees           pad     528    1.416           0.001
Gated trees           gate    212    0.344           0.000
All clock trees                      9.506           1.815
====================  ======  =====  ==============  =============

The 72 pads on the always-on part of clk_mac are balancing pads ahead of the
regional gates and inside the always-on taps.

7. Views
========

``make handoff`` writes the views below from the final database into the
flow's hand-off folder. Each was checked as its last column says.

====================  ======================================  ========================================
View                  Content                                 Checked with
====================  ======================================  ========================================
``ctb.gds``           Full layout with fill, the kit's cell   Sign-off's LVS and DRC, and the
                      and SRAM layouts merged, top cell ctb   project's antenna check on the GDS
                                                              (r42)
``ctb.lef``           Abstract with pins, supply straps,      ``abstract_lef.py`` (r42): outline,
                      obstructions and antenna areas          every pin on an edge, supplies on
                                                              TopMetal1 only, nothing on TopMetal2,
                                                              every cell on a port net found in the
                                                              cell LEF
``ctb_*_late.lib``    Functional timing views at slow,        ``make liberty-check`` (r42, section
``ctb_*_early.lib``   typical and fast, late and early        5.3), and its case with one optimistic
                                                              arc, which fails as it must (r42)
``ctb.v``             Netlist with scan, without fill         Scan shift check (r42). Sign-off's gate
                                                              simulation and RTL match ran on the
                                                              same database (r42)
``ctb_pg.v``          The same netlist with VDD and VSS       Written in the same session as
                      connections                             ``ctb.v``. Not checked on its own
``ctb_*.spef``        Parasitics at slow, typical and fast    Read by the views' sessions and the
                                                              project's checks. Not compared with
                                                              sign-off's own extraction
``ctb_func.sdc``,     Constraints of each mode, as committed  Sign-off's constraint checks on the
``ctb_shift.sdc``     with a header of corner figures         committed files (r42)
====================  ======================================  ========================================

The slow and fast SPEF are the nominal extraction with the capacitance scaled
by 1.12 and 0.88, as sign-off scales it. The typical SPEF is the nominal
extraction itself.

8. Neighbours
=============

The express source must meet the cut-through rule of the interface
specification, section 7. The configuration frames come from the receive
MAC on clk_rx with the destination address 02-43-54-42-00-01 and EtherType
0x88B5, at least 2 us apart.

9. Changes after hand-off
=========================

The block holds no spare cells. Every site that no cell needs holds fill, so
a functional change after hand-off must place new cells on freed fill sites
and is an all-layer ECO, with new base layers, and not a metal-only one. The
chip must then take a new GDS, netlist, LEF and Liberty views of the block.

Release 1.6 was not made in this way. It is a new layout of release 1.5's
RTL and constraints, which adds antenna diodes where sign-off's antenna
check cannot see the rules broken. Release 1.5's GDS held 11 gates over an
antenna ratio limit: gates inside three SRAM macros, whose own wire the
abstract of an SRAM leaves out, and one clock pad's input just over the
limit. Release 1.6 has a diode beside every macro input and every gate that
a macro drives, and beside every gate pin at 90% of a ratio limit or more
by check_antennas (floorplan chapter, section 2.4). Synthesis, the
floorplan, the power grid, the placement and the clock tree are those of
release 1.5, but routing and the eco stage ran anew, so the GDS, netlists,
LEF, Liberty views and SPEF of release 1.6 all change. ECO 1's scripts and
patches (``eco/``, ``flow/ctb/eco1.tcl`` and ``signoff/ctb_eco1.toml``) are
kept outside the build, and they run at commit b8929e5.

The main figures of release 1.5 are given below against those of release
1.6.

===================================  ===================  ===================
Figure                               Release 1.5 (r37)    Release 1.6 (r42)
===================================  ===================  ===================
Gates over an antenna limit in the   11 (r39)             none
GDS
Setup slack, func, slow              0.194 ns             0.235 ns
Worst setup path, func, slow         exp_tvalid to a      packetizer pairs to
                                     clock gate enable    its output entry
Hold slack, func, fast               0.053 ns             0.065 ns
Power at full load, typical          20.153 mW            20.196 mW
Clock network power                  9.331 mW             9.373 mW
Idle standard-cell power             3.44 of 19.71 mW     3.47 of 19.75 mW
                                     (17.5%)              (17.6%)
Static IR drop, VDD                  0.085%               0.085%
PCS port flip-flops after the pin,   2.257 to 2.259 ns    2.253 to 2.268 ns
slow
Scan flip-flops                      9,034                9,034
Placed cells (fill aside)            51,148               53,830
Utilization after routing            54.9%                55.4%
===================================  ===================  ===================

10. Open items
==============

The items below stay open on r42 without failing a check.

=============================  ====================================================
Item                           State on r42
=============================  ====================================================
LEF antenna figures            The abstract's areas leave out the block's own wire
                               on each port net (section 1)
DRC density                    Sign-off's DRC did not check density, and the fill
                               was not measured against the kit's density rules.
                               The SRAM macros are black boxes in it
Liberty views                  Exact at the SDC's input transition and output
                               load only (section 5.3)
Surviving mutants              Four of 50 mutants survive the bench, of the same
                               kind as before (design review, W-10)
Map copy                       A frame that moves a virtual channel and data type
                               from one stream to another can have its first
                               write copied to clk_csi alone, so packets of that
                               pair are dropped as unmapped for about 50 ns
                               (design review, R6-5)
Clock buffer orientation       The clock stage placed clkbuf_tree_783 with
                               orientation N in one build and FN in another, from
                               the same placed database at the same thread count,
                               so the routed databases of the two builds differed.
                               The cause was not found
PCS edge of the views          The view sessions set the fast edge at 0.952 ns,
                               21 ps before sign-off's 0.973 ns for the same 11
                               flip-flops, and the typical edge at 1.406 ns
                               against 1.440 ns. The cause was not traced
                               (section 5.2)
Antennas inside the macros     Sign-off's antenna check does not see the SRAMs'
                               own wire and gates. The project's antenna check
                               on the GDS stands in and passed on r42
=============================  ====================================================

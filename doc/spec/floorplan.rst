=============================================================================
Floorplan, power grid and clocking
=============================================================================

The block is a 3:2 rectangle at 53% utilization. The data path runs west to
east along a horizontal spine through the middle of the core, and the eight
macros sit in two tiers north and south of it, with their pins facing the
spine or a channel that opens onto it. clk_mac enters at the middle of the
east edge beside the byte lane, clk_csi at the middle of the west edge beside
the PPI lanes, and clk_rx on the north edge beside the configuration pins.
Power comes in on TopMetal1 straps, which are the block's supply pins. Signals
route on Metal2 to TopMetal1, and TopMetal2 is left to the chip. The scripts
in flow/ctb build all of this and find every object by query.

1. Outline
==========

1.1 Size
--------

The core holds the standard cells as they will be after scan insertion, the
clock tree and timing repair, plus the macros, at 53% utilization. The
planned figures are given below.

==========================================  ======================
Item                                        Planned
==========================================  ======================
Standard cells                              31,000
Cell area after scan, tree and repair       0.87 mm2
Macro area                                  1.00 mm2
Core area at 53%                            3.53 mm2
Core at 3:2                                 2,300 x 1,535 um
==========================================  ======================

The floorplan stage recomputes the core from every synthesis. It removes the
buffers that mapping inserted, multiplies the remaining cell area by 1.31 for
what is still to come (scan flops add about 12%, the tree and timing repair
about 17%), adds the macro area and divides by 0.53. The height is rounded up
to whole rows of 3.78 um and the width to whole sites of 0.48 um. The core
sits 10.08 um inside the die on the east and west and 11.34 um on the north
and south, so that the rows and every routing track stay on the die's grid.

1.2 Floors
----------

The macro plan sets two floors on the core. The queue column needs
4 x 191.34 + 2 x 120 + 420 = 1,425.4 um of height for four banks, two
channels and the smallest spine. The widest tier needs 784.48 (template)
+ 200 (packetizer gap) + 784.48 (bank) + 100 (east gap) + 416.64 (express
queue) = 2,285.6 um of width, which is 1,523.7 um of height at 3:2. The
width floor is the one that binds. It holds up to 0.84 mm2 of cells after
growth, so the planned design sits just above it, and a smaller one keeps
the floor's outline at a lower utilization.

1.3 Utilization
---------------

The floorplan check holds the design to 53% plus or minus 3 points. Before
scan insertion and the tree the cells are smaller than they will be, so the
check multiplies the cell area at each stage by the growth still to come
(1.31 after the floorplan, 1.23 after placement, whose repair has already
added about 6%). These factors are estimates until a routed run with scan
replaces them.

2. Macros
=========

2.1 Placement
-------------

Every macro has all its signal pins on one long edge, on Metal2, which is the
south edge in R0. The north tiers are therefore R0 and the south tiers MX, so
that the inner macros face the spine and the outer macros face the channel
between them and their inner neighbour. The macros are placed as below.

==============  ==============================================  ================  ============  ======  =====
Role            Instance                                        Size (um)         Tier          Column  Orient
==============  ==============================================  ================  ============  ======  =====
line buffer 0   u_line_buffer/u_sram_0/u_macro                  685.49 x 219.77   north inner   west    R0
line buffer 1   u_line_buffer/u_sram_1/u_macro                  685.49 x 219.77   south inner   west    MX
template        u_packetizer/u_template/u_macro                 784.48 x 64.36    north outer   west    R0
bank 0          u_frame_queue/g_bank[0].u_bank/u_ram/u_macro    784.48 x 191.34   south inner   centre  MX
bank 1          u_frame_queue/g_bank[1].u_bank/u_ram/u_macro    784.48 x 191.34   south outer   centre  MX
bank 2          u_frame_queue/g_bank[2].u_bank/u_ram/u_macro    784.48 x 191.34   north inner   centre  R0
bank 3          u_frame_queue/g_bank[3].u_bank/u_ram/u_macro    784.48 x 191.34   north outer   centre  R0
express queue   u_express_ingress/u_queue/u_macro               416.64 x 118.78   north inner   east    R0
==============  ==============================================  ================  ============  ======  =====

The scripts find each macro by its master and a pattern on its name. The
index of a line buffer macro or a bank is the first number in its name after
the unit (after "bank" for the queue), so generate loops and written-out
instances are found alike. A role that matches no instance, or more than one,
stops the flow.

The west column is flush with the core's west edge. The centre column starts
200 um east of the template, which leaves the packetizer gap between the line
buffer and queue columns. The east column is flush with the core's east edge.
Outer macros are flush with the core's north or south edge, and inner macros
have one edge on the spine.

2.2 Vertical stack
------------------

The queue column sets the height. Its stack, from south to north, is given
below for the planned core.

==================  ================  ========================================
Item                Height (um)       Faces
==================  ================  ========================================
bank 1              191.34            south channel (pins up)
south channel       120
bank 0              191.34            spine (pins up)
spine               529.7             remainder, at least 420
bank 2              191.34            spine (pins down)
north channel       120
bank 3              191.34            north channel (pins down)
==================  ================  ========================================

The spine carries the data path in the order of the specification's units:
unpacker and line buffer ports in the west, packetizer and bank channels in
the centre, shaper, merge and byte lane in the east. The template's pins face
the gap between it and line buffer 0, which is 218.6 um tall at any core
height and opens east onto the packetizer gap. The north-east corner above the
express queue holds no macro and takes the express ingress logic, beside its
pins. The south-west corner under line buffer 1 and the south-east corner hold
no macro either, and are left to filler (about a tenth of the core in run
r09). No unit's nets run near them, because the always-on logic serves the
spine, the queue column and the east end, and would lengthen its nets to the
spine if it were fenced there. The placer is left free to use them.

2.3 Halos and channels
----------------------

Rows stop 20 um from every macro, so no cell sits in a halo. A channel of
120 um leaves 80 um of rows between its halos. A bank's address, data and
capture registers (about 140 flip-flops and their logic, some 20,000 um2)
then take about a third of the 62,700 um2 of rows along the bank.

Soft blockages 40 um long cover each open end of a channel: both ends of the
two bank channels and the east end of the template channel. The placer keeps
cells out of them, so the wires that leave a channel meet no cells at its
mouth.

2.4 Antenna diodes
------------------

The route stage puts an antenna diode (sg13g2_antennanp) beside every
signal input of each macro, its clock and tied pins included, and beside
every cell input that a macro output drives. It does so before the global
route. A diode for an input pin is put under the pin, 21 um beyond the
macro's pin edge and so just outside the halo, and a diode for a cell input
on that cell. The legalizer then moves them to free sites (up to 59 um from
the nearest pin of their net in run r40, 11 um at the median). check_antennas knows a macro only from its LEF, which leaves out
the wire inside the macro between a pin and its gates, so any route into or
out of a macro can break the antenna rules in the GDS while the router's
own repair passes it.

check_antennas reads every other gate from the cell LEF, whose gate areas
can be a little larger than the drawn ones, so it passes a gate that the
GDS puts just over the limit. The eco stage therefore ends with a round
that puts a diode beside every gate pin at 90% of a ratio limit or more by
check_antennas, and routes those nets again (30 pins on 23 nets in run
r42). The project's antenna check on the GDS (project checks, section 6)
measures the result.

3. Pins
=======

The pins are grouped by their prefix and placed by the pin placer within the
spans below, bus bits in order of index. A span is a fraction of the edge,
counted west to east or south to north. Pins on the north and south edges are
on Metal4, those on the east and west edges on Metal3, at least four tracks
apart and 50 um clear of the corners.

========================  ======  ============  ================================================
Group                     Side    Span          Placed for
========================  ======  ============  ================================================
clk_mac, rst_mac_n        east    0.45 - 0.55   centre line of the spine
pcs_*                     east    0.40 - 0.60   byte lane at the east end of the spine
clk_csi, rst_csi_n        west    0.45 - 0.55   centre line of the spine
ppi_*                     west    0.35 - 0.65   unpacker at the west end of the spine
cfg_*, clk_rx, rst_rx_n   north   0.05 - 0.45   configuration receiver, over the template
ptp_*, sts_*              north   0.34 - 0.48   over the packetizer gap
exp_*                     north   0.55 - 0.95   express ingress in the north-east corner
scan_*, test_mode         south   0.30 - 0.70   south edge, away from the data path
========================  ======  ============  ================================================

The macros obstruct Metal1 to Metal4 only. The configuration pins above the
template therefore reach their logic on TopMetal1 and Metal5 over the macro.

4. Power grid
=============

4.1 Structure
-------------

The grid is built by pdngen from the layers below. VDD! and VDDARRAY! of the
macros join VDD, and VSS! joins VSS.

==========  ==============================  ===========  =============  ==========================================
Layer       Shapes                          Width (um)   Pitch (um)     Connects to
==========  ==============================  ===========  =============  ==========================================
Metal1      rail along every row            0.44         3.78           cells, TopMetal1 by via stacks
Metal5      horizontal straps over macros   1.6          15 (VDD, VSS   the macros' Metal4 supply pins, TopMetal1
                                                         7.5 apart)
TopMetal1   vertical straps over the core   2.2          75.6 (VDD,     block supply pins, fed by the chip's
                                                         VSS 37.8       TopMetal2 at their crossings
                                                         apart)
TopMetal2   none
==========  ==============================  ===========  =============  ==========================================

The macros' supply pins run upright on Metal4. VDD! covers the lowest
38.8 um of each macro and VDDARRAY! the rest, which is only 18.9 um on the
template. A strap pitch of 15 um puts a VDD strap over each of them in either
orientation.

4.2 Static drop
---------------

The specification allows a static drop of 3% on each rail, 36 mV at 1.2 V.
The drop is derived below per mA/mm2 of current drawn evenly over the core,
from the technology's sheet and via resistances.

==================  ====================================================  ================
Path                Model                                                 Drop per mA/mm2
==================  ====================================================  ================
Metal1 rail         0.135 / 0.44 = 0.307 ohm/um, row of 3.78 um, 37.8 um  0.4 uV
                    to the nearest strap
Via stack           Metal1 to TopMetal1, 4 levels of 5 cuts at 20 ohm     5.1 uV
                    and 2 TopVia1 cuts at 4 ohm, 18 ohm for 3.78 x 75.6
                    um2 of core
TopMetal1 strap     0.021 / 2.2 = 0.0095 ohm/um, 75.6 um wide column,     3.6 uV
                    100 um to the feed with TopMetal2 every 200 um
Total                                                                     9.1 uV
==================  ====================================================  ================

The limit would be reached at about 4,000 mA/mm2, far above any current this
block draws, so the grid is set by routing and current density rather than
by drop. A rail carries 0.14 uA per mA/mm2 against its limit of 0.44 mA. The
signed-off figure comes from the static analysis with the chip's feed points.

5. Clocking
===========

5.1 Clock entry and regional gates
----------------------------------

clk_mac enters on Metal3 at the centre line of the spine on the east edge,
beside the byte lane pins. Its trunk runs west along the spine to a centre
near the queue column, and the regional gates sit at the entry of their
regions, as the specification's clock section gives with the tree targets.
clk_csi enters at the centre line on the west edge beside the PPI pins, and
clk_rx on the north edge within the configuration group.

The clock stage (flow/ctb/clock.tcl) does not build the trunk yet. It lists
the regional gates found by query, with their position, sink count and macro
count, in build/flow/ctb/reports/clock_gates.rpt, and writes no database.

5.2 Modes
---------

The constraints are written per mode. Both files source the sign-off port
budget procedures (/opt/signoff/sdc.tcl) and set the items below.

==========================  =========================================  ==========================
Item                        func (constraints/ctb_func.sdc)            shift (constraints/ctb_shift.sdc)
==========================  =========================================  ==========================
clk_mac, clk_csi, clk_rx    8.0, 10.0, 7.999 ns                        40 ns each
Setup uncertainty           0.24, 0.30, 0.24 ns                        1.2 ns
Hold uncertainty            0.05 ns                                    0.05 ns
test_mode, scan_en          held at 0                                  held at 1
Derates                     5% early and late, cells and nets          same
Inputs, outputs             driven by sg13g2_buf_4, 20 fF load         same
Fanout, transition          8, 1.0 ns                                  same
Port delays                 by interface, see 5.3                      10 ns each way against the
                                                                       domain clock's mean arrival
Resets                      bounded at 7.999 ns, hold cut              bounded at 40 ns, hold cut
Crossings                   bounded at the destination period, hold    bounded at 40 ns, hold cut
                            cut
==========================  =========================================  ==========================

The flow reads ctb_func.sdc with the variable flow_test_pins_free set, which
leaves test_mode and scan_en free. Shift paths are then timed at the
functional period and get hold repair with the rest. scan_en and test_mode
are timed against clk_mac, and their paths into the other domains fall under
the crossing bounds.

5.3 Port delays
---------------

The functional port delays are given below. A port timed against the mean
takes its reference from the register nearest the clock's mean arrival once
the tree is built, and from the ideal clock before it.

=================================================  ========  ========  ==============  ==============
Ports                                              Clock     Against   Input max, min  Output max,
                                                                       (ns)            min (ns)
=================================================  ========  ========  ==============  ==============
pcs_tx_hold                                        clk_mac   pin       7.6, see below  -
pcs_txd[7:0], pcs_tx_en, pcs_tx_er                 clk_mac   pin       -               2.8, see below
exp_*, ptp_time[63:0], sts_*                       clk_mac   mean      4.0, 0.0        4.0, 0.0
ppi_*                                              clk_csi   mean      4.5, 0.0        -
cfg_*                                              clk_rx    mean      4.4, 0.0        -
scan_in[5:0], scan_out[5:0], scan_en, test_mode    clk_mac   mean      2.0, 0.0        2.0, 0.0
scan_in[6], scan_out[6]                            clk_csi   mean      2.5, 0.0        2.5, 0.0
scan_in[7], scan_out[7]                            clk_rx    mean      2.0, 0.0        2.0, 0.0
=================================================  ========  ========  ==============  ==============

Both hold sides of the byte lane are timed against the PCS's clock edge,
2.4 ns after the pin at the slow corner. At the fast and typical corners
the PCS's insertion matches that of the port flip-flops, which sit at the
tree's mean, so the SDC takes the mean arrival of clk_mac there (0 before
the tree) and never a time after 2.4 ns. The minimum input delay of pcs_tx_hold is that
edge, and the minimum output delay is the edge's time negated, so an output
must not change before the PCS has clocked it. The flow loads the slow and
fast corners together and takes every byte lane delay from the port
flip-flop at the tree's mean, shifted by its slow latency, which is exact at
the slow corner and follows the tree at the fast one.
The byte lane has no timing exception.

5.4 Exceptions
--------------

Every exception is listed below. Each has its reason written above it in the
SDC.

=====================  ==============================================  ==================================================
Exception              Paths                                           Reason
=====================  ==============================================  ==================================================
set_max_delay 7.999,   from rst_mac_n, rst_csi_n and rst_rx_n          In this mode a reset port reaches only the first
set_false_path -hold                                                   stages of synchronizers without a reset, which
                                                                       assert and release each domain's reset on its
                                                                       clock. The port is asynchronous to all three
                                                                       clocks, so the bound is the shortest period.
set_max_delay 8.0,     from clk_csi to clk_mac, from clk_mac to         The clocks are asynchronous. Every crossing goes
set_false_path -hold   clk_csi                                         through a synchronizer, a Gray-coded pointer or
                                                                       data held stable behind one. The bound is the
                                                                       smaller of the two periods, so a code has
                                                                       settled before the next one can be launched,
                                                                       and the hold check has no meaning.
set_max_delay 7.999,   from clk_rx to clk_mac, from clk_mac to          as above
set_false_path -hold   clk_rx
set_case_analysis      test_mode and scan_en                           The mode's definition.
=====================  ==============================================  ==================================================

6. Flow
=======

6.1 Stages
----------

Each stage runs ``openroad -exit -no_init -threads 8`` (Yosys for
synthesis) from the repository root, reads the previous stage's database and
writes build/flow/ctb/STAGE.odb, with its log in logs/ and its reports in
reports/. make reruns a stage when the sha256 of its inputs changes, which
a stamp file beside the database records, and never on time stamps alone.
``make place`` runs the stages below.

==========  =======================  ===========================  ===============================================
Stage       Script                   Writes                       Stops on
==========  =======================  ===========================  ===============================================
synth       flow/synth/ctb.tcl       synth.v, synth_units.rpt     elaboration or mapping errors
floorplan   flow/ctb/floorplan.tcl   floorplan.odb                a constraint that matches nothing, an
                                                                  unconstrained endpoint, a macro role with no
                                                                  or several instances, a macro off the grid,
                                                                  outside the core or overlapping another, a
                                                                  spine under 420 um, an empty pin group
pdn         flow/ctb/pdn.tcl         pdn.odb                      an unconnected supply pin, a grid or macro
                                                                  pin that check_power_grid finds apart
place       flow/ctb/place.tcl       place.odb,                   a constraint fault as above, a placement
                                     place.facts.json,            violation, a cell off the supply grid
                                     place.rpt, place.timing.rpt
==========  =======================  ===========================  ===============================================

Synthesis reads the RTL files that design.json lists with read_slang. Each
unit keeps its boundary until mapping, so that synth_units.rpt can count
cells, flip-flops and buffers per unit, and every cell name carries its
unit's path. The flip-flops of the synchronizer and reset synchronizer
wrappers are kept as written, and the wrappers' clock gates are kit cells
that pass through. Flip-flops map to sg13g2_dfrbpq_1 and are left for scan
replacement. ABC maps for delay at 8,000 ps with the sequence of the flow's
area script (dch, map, then buffering and sizing), which met timing on this
kit where the default script did not. Its buffers are counted apart and
removed at the floorplan.

Placement buffers every port, places for timing and routability at a target
density of 0.60, repairs slew, capacitance and fanout with 20% margins,
legalizes and reports setup at the slow corner and hold at both.

6.2 Floorplan check
-------------------

scripts/check_floorplan.py holds the facts that the place stage writes
(place.facts.json) to the targets below, and ``make check-floorplan`` runs
it. An item that cannot be judged fails, except the scan chains, which are
skipped with the reason printed when the check is told that the stage
precedes scan insertion (--before-scan, which the flow passes until it
inserts scan).

=============  ===========================================================================
Item           Rule
=============  ===========================================================================
utilization    placed cells times the growth still to come, plus the macros, over the
               core: 53% plus or minus 3 points
keep_outs      no row within 20 um of a macro, soft blockages present inside the core
macros         R0 in north tiers and MX in south tiers, fixed, inside the core, no overlap
pins           every pin in a group, on its side and within its span
layers         signal routing Metal2 to TopMetal1, pins within it, supply pins on TopMetal1
               only, nothing on TopMetal2, no routed wire that the check cannot read
scan_chains    8 chains, chain k from scan_in[k] to scan_out[k] on one clock (0 to 5
               clk_mac, 6 clk_csi, 7 clk_rx), none ending on a synchronizer's first stage
=============  ===========================================================================

``make check-floorplan-case`` runs the check on
tests/cases/floorplan_pin_side.json, a set of facts with pcs_tx_hold on the
west edge, and passes only when the check fails on that pin.

6.3 Repeatability
-----------------

A rebuild from a clean checkout gives the same databases, and so the same
figures, as the run that it repeats, when three things hold: the commit is the
same, the tools are the same builds (OpenROAD 26Q2, Yosys 0.69 with its
built-in read_slang, and the kit's ihp-sg13g2 0.3.0), and the thread counts
are those that the Makefiles fix. Those counts are 8 for every OpenROAD stage
and hand-off session (``FLOW_THREADS``), 4 for each trunk report session
(``TRUNK_THREADS``) and 8 for the sign-off command (``SIGNOFF_CORES``).
OpenROAD's parallel steps are not known to give the same result at another
thread count, so the counts must not be changed for a rebuild. Neither tool
documents its results as repeatable, so this rests on the runs below rather
than on a guarantee.

Runs r29 and r30 (commits 659b826 and 3cae858) repeated run r28 (commit
f403979), whose stages up to the final database are the same. Every stage
database, the final DEF and the netlist were equal byte for byte, the stage
logs equal but for their run times, and the trunk report equal line for
line (runs/r29_signoff.rst and runs/r30_signoff.rst). Run r35 rebuilt
release 1.3 on a new machine of the same kind. The earlier databases were
lost with the old machine, so only the sign-off figures could be compared,
and its 19 recorded figures equal r30's to six digits. Run r36, the release
run of ECO 1 on that machine, then repeated r35: every stage database of
release 1.3, both synthesis netlists and the ECO's final database were
equal byte for byte (runs/r35_eco1.rst and runs/r36_release.rst). The
clock stage of release 1.0 had built slightly different trees from one
placed database in runs r15 to r17. That stage has since been replaced, and the cause was not traced.

Run r37 built release 1.5 twice on one machine, at commits e526450 and
4c08f6b, whose stages differ only in a part of the SDC that the flow does not
execute. The synthesis netlist and the floorplan, power grid and placement
databases were equal byte for byte. The clock stage placed the same cells at
the same sites, but one clock buffer (clkbuf_tree_783) with orientation N in
the first build and FN in the second, and the routed databases that follow
differ. The machine was running other jobs during both builds. The cause was
not found, so a rebuild is repeatable only up to placement until it is
(runs/r37_signoff.rst).

7. Results
==========

7.1 First placement
-------------------

The first run of ``make place check-floorplan`` on the complete RTL (all
units with the preemption merge, STREAMS = 4) gave the figures below. Timing
is from the place stage, with ideal clocks and estimated wire parasitics.

=========================================  ======================  ==============================
Item                                       Planned                 First run
=========================================  ======================  ==============================
Cells after synthesis, without buffers     31,000                  36,685 (and 3,244 buffers)
Flip-flops                                 6,800                   7,716
Cell area after synthesis, no buffers                              0.637 mm2
Core                                       2,300 x 1,535 um        2,319.36 x 1,546.02 um
Die                                                                2,339.52 x 1,568.70 um
Spine                                      at least 420 um         540.7 um
Instances after placement                                          48,284
Utilization after placement                                        48.1%
Utilization expected after growth          53 +/- 3%               52.8%
Setup WNS, TNS at the slow corner                                  -0.153 ns, -0.153 ns
Hold WNS over both corners                                         -0.726 ns
Slew, capacitance and fanout violators                             none
=========================================  ======================  ==============================

The one setup failure is pcs_tx_hold into u_preemption_merge/hold_reg. The
input arrives 7.6 ns after the pin edge and the ideal clock reaches the port
flip-flop at 0 ns, where the tree will bring it at 2.2 to 2.6 ns, so the path
gains that much once the clock is built. The line buffer read paths have
0.49 ns of slack, against the 0.45 ns that the specification's budget
leaves for wire and skew. Hold is not repaired before the tree. The
floorplan check passed five items and skipped the scan chains, which are
not inserted yet.

Synthesis took about 70 s, the floorplan and power grid 25 s together and
placement 5 minutes, on 4 threads.

7.2 First routed run
--------------------

Run r04 took the scan-inserted netlist through the tree, routing, fill and
GDS on this floorplan, and the whole sign-off run was made on it. Its
figures are given below. Timing and drop are sign-off's, with extracted
parasitics.

=========================================  ======================  ==============================
Item                                       Planned                 Run r04
=========================================  ======================  ==============================
Cell area after routing                    0.87 mm2                0.950 mm2
Utilization after routing                  53 +/- 3%               54.4%
Global route overflow                      none                    none
Router and antenna markers                 none                    none
DRC and LVS                                clean                   clean
Static drop, worst rail                    at most 3%              0.12% (1.49 mV)
clk_mac sinks at the slow corner           2.4 +/- 0.25 ns         2.544 to 3.283 ns
Setup WNS at the slow corner                                       -0.289 ns (bank 3 read)
=========================================  ======================  ==============================

The growth after placement was 1.10, against the 1.12 that the floorplan
check now assumes. The drop is taken with the chip's TopMetal2 straps
feeding the block's TopMetal1 straps every 200 um, at sign-off's power on
the sustained workload (24.0 mW), and is far below the limit, as the
derivation in section 4.2 expects. The clock and timing misses are
described in the run record of r04 and in the review table (W-9).

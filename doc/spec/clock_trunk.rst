=============================================================================
Clock trunk and local trees
=============================================================================

clk_mac enters at the middle of the east edge and is carried west along the
spine by a buffered trunk to a centre at the middle of the queue column. From
the centre, branch buffers feed the regional gates, the always-on taps and
the express queue's macro group. Each regional gate sits at the centre of its
region and each tap at the centre of its group of always-on sinks, and the
tree builder grows a local tree below every gate, tap, macro group and clock
gate from synthesis. The trees are then padded at their inputs until their
mean latencies meet. clk_csi is built the same way from a root buffer beside
its pin, without a trunk, and clk_rx gets one local tree from its port. The
clock stage (flow/ctb/clock.tcl) builds all of this on the placed database,
finding every object by query, and writes build/flow/ctb/cts.odb.

1. Topology
===========

1.1 Trunk
---------

The trunk runs on the centre line of the spine, which lies midway between the
top edge of bank 0 and the bottom edge of bank 2. Its first buffer stands
20 um inside the core beside the clk_mac pin, and its last buffer, the trunk
centre, at the horizontal middle of bank 2. The buffers in between divide
that length into equal steps of at most 500 um. Every position follows from
the placed macros and the pin, so the trunk moves with the floorplan. All
trunk buffers are sg13g2_buf_16 and are fixed after one legalization.

On the floorplan of run r02 the spine's centre line is at y = 784.4 um,
midway between bank 0 (top at 514.0 um) and bank 2 (bottom at 1,054.7 um),
and the queue column's middle is at x = 1,386.8 um. The 922.6 um from the
first buffer to the centre take two steps of 461.3 um. The legalized trunk is
given below.

=========================  ==============  ==========  ==========
Buffer                     Cell            x (um)      y (um)
=========================  ==============  ==========  ==========
clock_trunk_clk_mac_0      sg13g2_buf_16   2,315.3     780.6
clock_trunk_clk_mac_1      sg13g2_buf_16   1,854.0     784.4
clock_trunk_clk_mac_2      sg13g2_buf_16   1,392.7     788.1
=========================  ==============  ==========  ==========

The first buffer follows the pin (y = 786.6 um) rather than the centre line.
The positions are cell centres after legalization, which moves a buffer by at
most a few sites.

1.2 Branches
------------

The loads of the trunk centre (regional gates, taps and macro groups) are
grouped by location with k-means, at most six to a group. Each group gets a
branch buffer (sg13g2_buf_16) at its centre, so the centre drives at most
eight branches and each branch at most six loads, within the library's
fanout limit of 8.

1.3 Regional gates
------------------

The regional gates of the specification (sg13g2_slgcp_1 under
u_clock_control) are found by cell and name. Each is moved to the centre of
the sinks that it drives, where its region's local tree starts, and drives
the region through one sg13g2_buf_16 placed on top of it and legalized
beside it. Routed, a gate driving its region directly reached 0.65 ns of
delay with 0.1 pF on its output. A gate with more than 350 loads drives taps
of its own, split as in section 1.4. On run r02 no region needs them,
because most of a region's registers sit behind clock gates from synthesis
(section 1.6), which count as one load each.

1.4 Always-on taps
------------------

The sinks that hang directly on a clock port are the always-on part of that
domain. They are split by location with k-means into groups of about 350
sinks, and each group gets a tap buffer (sg13g2_buf_8) at its centre. On
run r02 the 968 loads left on clk_mac take three taps and the 142 on clk_csi
one.

1.5 Macro groups
----------------

The registers that capture a macro's read data are found from the macro's
data outputs, through at most two cells (a repair buffer or an enable
multiplexer), and moved to a buffer of their own (sg13g2_buf_8). The macro's
clock pin is taken off the net while the local trees are built, and then
joins the leaf of its registers' tree that is nearest to it. A macro's clock
pin and some of its capture registers therefore share one leaf driver, and
all of them one macro group. A macro clock pin without capture registers
(the line buffers' write ports, and read ports whose capture registers sit
behind a clock gate) joins the nearest register leaf of the tree it was left
on. The tree builder would otherwise clock every macro from the root of its
net, a few buffers ahead of the registers.

1.6 Clock gates from synthesis
------------------------------

Synthesis puts a clock gate (sg13g2_slgcp_1) on every set of eight or more
registers that load on one enable, 209 of them on run r02 besides the seven
regional gates. Such a gate is a sink of the tap or region tree that it sits
in, and gets a local tree of its own below it. Its registers then come a gate
and a few buffers after the ungated sinks beside them, so after the trees
are built each gate's clock pin moves up the tree that it hangs on, to the
level at which its registers land nearest the mean of that tree's ungated
sinks, on a net with room under the fanout limit. On r02, 104 gates moved.

1.7 Local trees
---------------

The nets below the regional gates' drive buffers, the taps, the macro groups,
the clock gates from synthesis and clk_rx are passed to the tree builder by
name (clock_tree_synthesis -clk_nets), which builds a tree under each of them
and nothing above. The settings are given below.

=====================================  =========================================
Setting                                Value
=====================================  =========================================
Buffers                                sg13g2_buf_2, sg13g2_buf_4, sg13g2_buf_8
Root buffer                            sg13g2_buf_8
Sinks per leaf                         7
Leaf cluster diameter                  60 um
Distance between buffers               200 um
Non-default rule                       none
Dummy loads                            none
=====================================  =========================================

A leaf takes at most 7 sinks, so that a macro's clock pin can join one
without passing the fanout limit of 8. The tree builder drives the 9 to 32
sinks of some small gates' nets from one root buffer, and such a net is
split west to east into groups of at most 7, each behind a buffer of its
own.

The builder's clusters can keep a sink far from the rest of its leaf. In
run r11 one command FIFO flop sat 330 um from its four leaf mates and saw
287 ps of slew at the typical corner. After the trees are built, a sink that
lies more than 120 um (Manhattan) from the middle of its leaf mates moves to
the leaf of the same tree whose sinks lie nearest to it, if that leaf has
room under the fanout limit. On r11's placement this moved 518 sinks. Each
leaf driver then moves to the middle of its sinks if it is more than 40 um
from it.

1.8 clk_csi and clk_rx
----------------------

clk_csi gets one root buffer beside its pin on the west edge, which feeds
branch buffers for the unpacker gate and the always-on taps, as on clk_mac.
clk_rx has no regional gate and gets one local tree from its port, with its
synthesis gates handled as in section 1.6.

2. Routing rule
===============

Trunk and branch nets carry the non-default rule clock_trunk, at twice the
layer's width and spacing.

==========  ===========  ============
Layer       Width (um)   Spacing (um)
==========  ===========  ============
Metal5      0.40         0.42
TopMetal1   3.28         3.28
==========  ===========  ============

The route stage sets the layer range of clock nets to Metal5 and TopMetal1.
The global router applies that range to every clock net that drives no
register, so the trunk, the branches and the upper levels of the local trees
run on Metal5 (horizontal) and TopMetal1 (vertical), and only leaf nets use
the lower layers. The clock stage estimates those nets with Metal5's
resistance and capacitance for the same reason.

The global router counts the rule's wide tracks as overflow beside the
buffers' pins and relaxes the rule for one net per round of its iterations. On
a trial database this ran for over 40 minutes without ending. The route stage
therefore takes the rule off for global routing and antenna repair and puts it
back for the detailed router, which applies it. The routed trunk is on Metal5
at 0.40 um, with the rule named on every trunk and branch net in the DEF.

3. Targets and balance
======================

3.1 Targets
-----------

The targets are those of the specification's clock section, at the slow
corner with extracted parasitics.

===============================  ========================================
Sinks                            Target
===============================  ========================================
every clk_mac sink               2.4 ns plus or minus 0.25 ns
PCS port flip-flops (11)         2.2 to 2.6 ns
clk_csi and clk_rx sinks         at most 2.7 ns, skew under 0.6 ns
===============================  ========================================

Macro clock pins count as sinks. The PCS port flip-flops are the pcs_txd[7:0],
pcs_tx_en and pcs_tx_er output flip-flops and the pcs_tx_hold input
register.

3.2 Balance
-----------

Latency is measured at the slow corner with placement parasitics, as the
arrival of the rising edge midway between early and late, which is how
sign-off takes it. A tree is raised by sg13g2_buf_4 pad buffers ahead of its
input, one for each 0.15 ns of shortfall, and a shortfall under 0.075 ns is
left. Pads are placed at the pins that they take over, and a macro counts by
its clock pin. Placed at the macro's middle, the five pads ahead of a line
buffer's read clock were legalized by turns above and below the macro, 280
um apart, and made the pin 1.8 ns late on run r13. Balancing runs in three
steps, each in rounds that stop when nothing needs a pad.

- Within every local tree of a gated region, the branches below each net
  (buffers, clock gates and sinks) are brought to the latest of them, from
  the leaves up, in at most four rounds. The always-on trees are left out,
  because their pads would run at every edge in blanking (101 pads and
  0.59 mW on clk_mac in run r17). Their ungated sinks therefore end ahead of
  the registers behind synthesis gates beside them.
- Within every gated region, the taps and macro groups are brought to the
  latest of them or of the gate's own tree.
- Every regional gate, tap and macro group fed by a branch is brought to its
  domain's target, in at most five rounds. An always-on tap keeps this one
  chain, which costs a few pads (5 on clk_mac in run r19).
- pcs_tx_hold's register, which samples at every edge on the always-on tree,
  is brought alone to the mean of the output port flip-flops, since the PCS
  window holds for all eleven.

The target of clk_mac is 2.15 ns, or its latest region where that is later.
Placement estimates read 0.17 to 0.31 ns under the extracted slow-corner
figures on run r04, so the stage aims below the specification's 2.4 ns.
clk_csi and clk_rx are balanced to their own latest regions.

3.3 Budget
----------

The latency of clk_mac is budgeted by tree level for its longest path, from
the pin through the trunk, a branch, a regional gate and its local tree to a
synthesis gate and one of its registers. The figures hold at the slow corner
with extracted parasitics and the 5% OCV derate on both edges. As in
section 3.2, latency is the mean of the early and late arrival, so the late
arrival alone is 5% higher (2.52 ns for 2.4 ns). Each figure is the mean
step from the level above, measured at the point given, and the figures add
up to the specification's 2.4 ns. The table below sets them beside the
packetizer of run r09, the latest gated region and the only one without
pads ahead of its gate, and beside the first clk_mac tap, where the latest
sink of r09 sits.

==================================  ===============================  ======  ==========  =========
Level                               Ends at                          Budget  Packetizer  Tap 0
                                                                     (ns)    r09 (ns)    r09 (ns)
==================================  ===============================  ======  ==========  =========
Pin to trunk centre (3 buffers)     trunk centre output              0.44    0.436       0.436
Branch buffer                       branch buffer output             0.21    0.203       0.203
Wire to the tree                    gate clock pin (tap input)       0.14    0.131       0.449
Regional gate and drive buffer      drive buffer output (tap out)    0.45    0.734       0.130
Local tree                          leaf driver outputs              0.58    1.107       1.250
Synthesis gate                      synthesis gate outputs           0.20    0.181       0.193
Leaf                                sinks                            0.38    0.349       0.405
Total                                                                2.40    3.101       3.044
==================================  ===============================  ======  ==========  =========

The totals of the r09 columns are the regions' mean sink latencies. The steps
of a tree add up to them only roughly, because the synthesis gate step is
averaged over the gated sinks alone. The reasons for the figures are as
follows.

- Pin to trunk centre. The trunk's length (922.6 um from the first buffer
  to the centre, section 1.1) is set by the floorplan, and the trunk already
  uses the largest buffer of the library, so the budget takes the 0.436 ns
  of r09 as it stands.
- Branch buffer. One sg13g2_buf_16 drives a group of gates, taps and macro
  groups on up to 3 mm of wire. The branches of r09 took 0.155 and
  0.203 ns.
- Wire to the tree. The branch stands at the centre of its group and each
  gate at the centre of its region, so the wire between them is a few
  hundred um long. It took 0.131 ns to the packetizer's gate on r09. Pads
  ahead of an earlier tree come on top of this step and are not budgeted,
  because they only bring that tree up to the latest one.
- Regional gate and drive buffer. The gate (sg13g2_slgcp_1) drives only the
  input of its sg13g2_buf_16, which must stand beside it. On r09 the pair
  took 0.357 ns in bank 1 and 0.435 ns in bank 0, but 0.734 ns in the
  packetizer and 0.791 ns in bank 3, whose buffers ended about 160 and
  300 um from their gates (section 5.2).
- Local tree. The tree builder's levels of sg13g2_buf_8 down to the leaf
  drivers, together with the pads that equalize the branches inside the
  tree. The egress tree, of about the packetizer's size with one pad
  inside, took 0.460 ns on r09, and the budget leaves 0.12 ns for pads
  inside a tree on top of that.
- Synthesis gate. One sg13g2_slgcp_1 drives the root of its own small tree.
  It took 0.168 to 0.307 ns on r09, and 0.181 ns on the packetizer.
- Leaf. The synthesis gate's own tree of one or two levels and the leaf
  wire, 0.228 to 0.405 ns on the gated regions and taps of r09.

On r09 the packetizer is over its budget in two levels, by 0.28 ns at its
gate and drive buffer and by 0.53 ns in its local tree, which holds 63 pads.
Every other level of its path is within its budget. The gate and drive
buffer are also over in bank 2 (0.558 ns), the egress region (0.646 ns)
and bank 3, whose local tree and synthesis gates are over as well. A tap or
a macro group budgets its own buffer under the regional gate's line and
makes up the rest with pads ahead of it. The local trees of the two clk_mac
taps, with 163 and 136 pads inside, take 1.25 and 1.26 ns against the
0.58 ns budget plus the 0.32 ns that a tap saves on a gate and its drive
buffer, and the leaf step of tap 0 (0.405 ns) is over too. Because every
clk_mac tree ends after 2.4 ns, the 42 pads ahead of them, 2 of them in
tap 0's wire step above, only add to the latency. The database holds 519
pads (sg13g2_buf_4), 477 of them inside the trees of the three clocks.

4. Tree report
==============

The tree report is written by write_clock_tree_report in
flow/lib/clock_tree.tcl. It finds every sink below the three clock ports
(register, latch and macro clock pins, but not antenna diodes), traces each
one up to its regional gate or to its port, and gives at one corner of one
mode:

- sinks, least, mean and greatest latency and skew for every region of every
  domain, and for every domain as a whole,
- the latency of each PCS port flip-flop, found from the pcs ports through
  the port buffers,
- the clock pin arrival and the setup and hold slack of the enable of every
  regional gate.

The clock stage writes it with placement parasitics, in func mode, as
reports/clock_tree_cts.rpt, together with reports/clock_balance.rpt, which
lists each tree's mean latency before and after the region and branch steps
and its pad count. The hand-off (make handoff) writes it from the finished
database with extracted parasitics, in one OpenROAD session for each mode and
corner, as reports/clock_tree_MODE_CORNER.rpt. Each session reads the SPEF of
its corner and the SDC of its mode.

The project's trunk report (Project checks, section 3) gives the same
figures from the routed database and goes further. It cuts every tree's
sink paths at the levels of section 3.3 and marks the clk_mac levels over
their budget, counts the balancing pads ahead of and inside each tree, and
checks that the trunk and branch nets of the final database keep the rule
and the wire length per layer that they were routed with.

5. Results
==========

5.1 Clock stage
---------------

The figures below come from a trial of the clock stage on the placement of
run r02 (STREAMS = 8, 8,748 scan flip-flops, 216 clock gates), with the scan
chains inserted by the hooks that the flow is to call and the express pins
moved east of bank 3 (section 5.3). They are placement estimates at the slow
corner from reports/clock_tree_cts.rpt of that trial, not sign-off figures.

=================================  ======  =========  =========  =========  ======
Region                             Sinks   Min (ns)   Mean (ns)  Max (ns)   Skew
=================================  ======  =========  =========  =========  ======
clk_mac always-on                  3,543   2.354      2.489      2.628      0.274
clk_mac bank 0 to 3 (widest)       141     2.387      2.480      2.551      0.165
clk_mac egress                     861     2.353      2.451      2.521      0.168
clk_mac packetizer                 977     2.393      2.476      2.588      0.194
clk_mac, all sinks                 5,945   2.353      2.480      2.628      0.275
PCS port flip-flops                11      2.381      2.393      2.500      0.119
clk_csi, all sinks                 1,416   1.738      1.827      1.928      0.191
clk_rx, all sinks                  1,404   1.195      1.340      1.437      0.241
=================================  ======  =========  =========  =========  ======

The stage took 436 s on 4 threads. After the tree, setup at the slow corner
has 0.040 ns of slack and no slew, capacitance or fanout limit is broken. The
only hold miss left, -1.26 ns, is pcs_tx_hold into the merge's hold register
at the slow corner, which the flow times with the fast corner's PCS edge
(section 5.3). The enables of the regional gates have 4.8 to 7.3 ns of setup
slack and 0.59 to 0.98 ns of hold slack.

5.2 Routed runs
---------------

Runs r09, r17, r19, r22 and r23 were routed, extracted and reported by the
trunk report in both modes at both corners (r04's and r14's figures are in
their records). Their figures at the slow corner in func mode are given
below. r14 and later carry the RTL of the idle-power change, whose control
and queue regions did not exist before. r19 and later carry the second
idle-power change, with no pads inside the always-on trees. r22 is release
1.1. r23 is the trial of the stage's own local trees (section 5.3).

=================================  ==============  ==============  ==============  ==============  ==============
Region (mean, max in ns)           r09             r17             r19             r22             r23
=================================  ==============  ==============  ==============  ==============  ==============
clk_mac always-on                  3.000, 3.665    2.898, 3.169    2.793, 3.157    2.791, 3.129    2.390, 2.618
clk_mac banks 0 to 2 (latest)      2.842, 2.896    2.747, 2.800    2.779, 2.812    2.777, 2.821    2.468, 2.500
clk_mac bank 3                     3.333, 3.421    2.885, 3.015    3.146, 3.227    3.035, 3.262    2.637, 2.687
clk_mac egress                     2.943, 3.023    2.505, 2.586    2.606, 2.751    2.605, 2.755    2.296, 2.348
clk_mac packetizer                 3.101, 3.269    2.768, 2.950    2.791, 2.954    2.765, 2.902    2.518, 2.667
clk_mac control                    none            2.974, 3.609    2.894, 3.268    2.891, 3.264    2.461, 2.668
clk_mac queue                      none            2.668, 2.927    2.949, 3.354    2.896, 3.273    2.479, 2.689
clk_mac skew, all sinks            1.103           1.209           0.950           0.880           0.690
PCS port flip-flops                2.890 to 2.987  2.532 to 2.696  2.589 to 2.625  2.585 to 2.709  2.179 to 2.232
clk_csi, clk_rx max                2.084, 1.826    2.415, 2.672    2.433, 2.340    2.388, 2.392    2.473, 2.809
clk_csi, clk_rx skew               not recorded    0.404, 0.763    0.692, 0.647    0.648, 0.675    0.691, 0.447
Enable slack, worst setup, hold    4.57, 0.74      4.00, 0.50      4.58, 0.46      4.49, 0.50      4.35, 0.26
=================================  ==============  ==============  ==============  ==============  ==============

In r04 and r09 bank 3's and the packetizer's drive buffers ended 300 and
about 160 um from their gates, because the legalizing after the local trees
moved them while they were still free. The stage now holds each drive buffer
once it is legalized beside its gate. In r14 and r17 the latest sinks are
the control region's. Run r15's databases were used to compare the stage's
estimate with extraction at every clock pin. Each level of a local tree is
50 to 100% slower extracted than estimated, so the gap grows with a tree's
depth. The control region's latest sinks pass seven buffer levels and a
synthesis clock gate below their drive buffer and end 1.1 ns later than
estimated, while the egress and credit trees end 0.1 to 0.2 ns later. The
tree builder's levels there also run back and forth across the region, and
the synthesis gate hangs 370 um from the leaf that clocks it. A global route
of the clock stage's database put the control region's latest sink at 2.98
ns, between the estimate (2.46 ns) and extraction (3.53 ns). The eco stage
kept 11 of the 12 trunk and branch nets as routed; clk_rx was routed again
without its rule (section 5.3). In r19 the latest sinks are the queue
region's, 0.9 ns after the stage's 2.46 ns target, and clk_csi's always-on
tree, without its inner pads, starts at 1.741 ns against 2.133 ns in r17,
which raises clk_csi's skew to 0.692 ns.

5.3 Open items
--------------

The items below are open.

- The targets of section 3.1 are not met with extracted parasitics
  (section 5.2). The stage balances on a placement estimate that uses
  Metal5's resistance and capacitance for every clock net and sees the deep
  local trees up to 1.1 ns earlier than they are. Every other region is then
  padded up to the latest estimate, and each pad ahead of a gate costs idle
  power.
- Run r23 tried a stage (commit 16be9d5) that estimates clock nets with the
  figures that extraction gave r19 (0.167 fF/um, 1.2 ohm/um, which predict
  r19's extracted latencies with a standard deviation of 0.11 ns against
  0.17 ns), aims at 2.40 ns, moves each synthesis clock gate to the centre
  of its registers, and builds the local trees itself by halving, 7 sinks
  to a leaf, 8 buffers to a level, within spans of 150 and 300 um. clk_mac
  met its insertion limit (2.689 ns) and the PCS output flip-flops their
  window, with 8 trunk limits missed against r22's 12. The span limits gave
  the always-on trees more buffers, which took idle power to 18.8% of full
  load, over its limit, so the release keeps this chapter's stage
  (runs/r23_signoff.rst). Run r24 (commit 677bbfd) built r23's always-on
  trees with wider leaves and failed the sign-off command on port skew.
- Run r25 (commit 8e2b3ad) took r23's stage with the always-on sinks on
  separate taps of registers and of synthesis gates by location,
  sg13g2_buf_4 leaves in those trees, pads below the gates on the gate taps,
  balancing goals fixed in the first round, no branch level on clk_csi and
  clk_rx, and no rule on the port nets. It passed the sign-off command, met
  the insertion and skew limits of clk_mac (2.665 and 0.583 ns) and clk_csi
  (2.100 and 0.565 ns), and kept every trunk net as routed. It missed
  clk_rx's skew (0.628 ns), the PCS output flip-flops' window (2.161 to
  2.170 ns), and idle power (18.3% of full load), so it was not kept
  (runs/r25_signoff.rst). The pads ahead of the always-on taps and the
  regional gates draw 0.58 mW in blanking there. Run r26 (commit 040e49d)
  built the long pad chains from delay cells and stopped in the eco stage,
  whose antenna repair put a diode on a held branch net
  (runs/r26_eco.rst).
- Since r19 the stage pads the pcs_tx_hold register alone up to the PCS
  output flip-flops. On r19 it comes at 2.625 ns and three output
  flip-flops at 2.605 to 2.606 ns, up to 25 ps outside the window.
- Inner pads on clk_csi's always-on tree alone would restore its skew at a
  cost of about 0.05 mW in blanking. That has not been run.
- The route stage ran clk_rx, a port net with the double-width rule, up to
  TopMetal1 0.84 um below the north edge, where the rule's 1.64 um wire end
  reached 0.8 um beyond the die (r13, r14). The eco stage routes such a net
  again at the default width and leaves it without the rule, so the trunk
  report's routing part shows it. Run r25 took the rule off the port nets
  in the clock stage, and every trunk net came out of its eco stage as
  routed.

The eco stage holds the trunk as routed. While it routes, every trunk and
branch net is a special net whose wires and minimum-area patches are special
wires, with its global routes cleared (with them the router stopped,
DRT-0053), and it gets its own wires back afterwards. The stage stops if a
held net's shapes changed. The patches are read from a DEF of the routed
database, because the odb path iterator leaves them out, and without them
the router passed a signal 0.2 um from a Metal4 patch (r13).

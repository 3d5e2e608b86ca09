=============================================================================
Clock trunk and local trees
=============================================================================

clk_mac enters at the middle of the east edge and is carried west along the
spine by a buffered trunk to a centre at the middle of the queue column. From
the centre, branch buffers feed the regional gates, the always-on taps and
the express queue's macro group. Each regional gate sits at the centre of its
region and each tap at the centre of its group of always-on sinks, and the
stage grows a local tree below every gate, tap, macro group and clock gate
from synthesis. The trees are then padded at their inputs until their
mean latencies meet. clk_csi and clk_rx are built the same way from a root
buffer beside each pin, without a trunk or branches. The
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
fanout limit of 8. A trunk with six loads or fewer drives them itself, which
is the case of clk_csi and clk_rx. Their single branch buffers only repeated
the root buffer and added about 0.2 ns to clk_rx, which missed its
insertion limit in run r23 (2.809 ns).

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
domain. Its registers (and macro clock pins) and its clock gates from
synthesis go on separate taps, the registers in groups of about 32 and the
gates in groups of about 6, split by location with k-means. Each tap is an
sg13g2_buf_8 at the centre of its group. A gate with more than 350 loads
splits them the same way into groups of about 350 on sg13g2_buf_16 taps.

=========  ===========================  ===========================
Clock      Register taps (sinks)        Gate taps (gates)
=========  ===========================  ===========================
clk_mac    3 (99)                       4 (25)
clk_csi    1 (24)                       1 (5)
clk_rx     1 (15)                       none
=========  ===========================  ===========================

The table gives the split on the placement of run r23. On one shared tap in
r23 the registers behind synthesis gates ended 0.3 ns after the ungated
ones on average, and the ungated registers spread over 0.32 ns across the
die, which set clk_mac's skew. One tap for all 25 of clk_mac's gates, from
the line buffer in the west to the express ingress in the east, put four
buffer levels above them on a trial, because the span limits of section 1.7
left the far groups one buffer each. Separate taps let each group be
brought to its domain's target by pads at the tap's input alone
(section 3.2).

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
on.

1.6 Clock gates from synthesis
------------------------------

Synthesis puts a clock gate (sg13g2_slgcp_1) on every set of eight or more
registers that load on one enable, 209 of them on run r02 besides the seven
regional gates. Such a gate is a sink of the tap or region tree that it sits
in, and gets a local tree of its own below it. Before any tree is built,
each of these gates moves to the centre of its registers, and once its tree
is built it drives the tree through an sg13g2_buf_8 beside it. In run r19 a
gate left beside its enable logic in the spine clocked bank 3's write buffer
260 um away across bank 2, and its tree crossed the macro twice. Its registers then come a gate
and a few buffers after the ungated sinks beside them, so after the trees
are built each gate's clock pin moves up the tree that it hangs on, to the
level at which its registers land nearest the mean of that tree's ungated
sinks, on a net with room under the fanout limit. On r02, 104 gates moved.

1.7 Local trees
---------------

The stage builds a tree under the nets below the regional gates' drive
buffers, the taps, the macro groups, the clock gates from synthesis and
clk_rx's port, and nothing above them. The loads of such a net are cut in
halves across the wider side of their bounding box until each group holds
at most 7 sinks within a span, and each group gets a buffer at its centre.
The buffers of that level are then grouped the same way, at most 8 to a
group, until the net itself drives 8 loads or fewer. The taps and macro
groups that hang on a drive buffer stay on it. The settings are given
below.

=====================================  =========================================
Setting                                Value
=====================================  =========================================
Buffer above the leaves                sg13g2_buf_8
Leaf buffer                            sg13g2_buf_8, always-on taps sg13g2_buf_4
Sinks per leaf                         7
Buffers per level                      8
Leaf span (half-perimeter)             150 um
Level span (half-perimeter)            300 um
Non-default rule                       none
=====================================  =========================================

The leaves under the clock ports' taps drive through blanking, so they take
sg13g2_buf_4, which switches half the internal energy of sg13g2_buf_8 and
drives a leaf of 7 registers at about 0.11 ns of slew at the typical corner.
In run r23, with sg13g2_buf_8 at every level, the always-on trees held 109
buffers more than r22's from OpenROAD's builder and idle power rose from
16.9 to 18.8% of full load. Run r24 tried wider always-on leaves without a
span above them instead, and their spread failed the port skew limit.

A leaf takes at most 7 sinks, so that a macro's clock pin can join one
without passing the fanout limit of 8. Without the span limits, a buffer on
a trial of the stage drove children 600 um apart, and the far one came
0.38 ns after the near ones. OpenROAD's tree builder, used up to run r22,
branched in two at every level, and the deepest registers sat 8 buffers
below their gate at 0.2 to 0.3 ns a level extracted (r19).

A leaf can keep a sink far from the rest of its leaf mates. In run r11,
with OpenROAD's tree builder, one command FIFO flop sat 330 um from its four leaf mates and saw
287 ps of slew at the typical corner. After the trees are built, a sink that
lies more than 120 um (Manhattan) from the middle of its leaf mates moves to
the leaf of the same tree whose sinks lie nearest to it, if that leaf has
room under the fanout limit. On r11's placement this moved 518 sinks. Each
leaf driver then moves to the middle of its sinks if it is more than 40 um
from it.

1.8 clk_csi and clk_rx
----------------------

clk_csi gets one root buffer beside its pin on the west edge, which drives
the line write and unpacker gates and the always-on taps directly. clk_rx
gets one root buffer beside its pin on the north edge, which drives the
receiver gate and its always-on tap.

2. Routing rule
===============

Trunk and branch nets carry the non-default rule clock_trunk, at twice the
layer's width and spacing. A port net, which runs from its pin to the
buffer beside it, keeps the default rule. With the rule, the route stage ran
clk_rx up to TopMetal1 0.84 um below the north edge, where the rule's
1.64 um wire end reached beyond the die (r13). The eco stage then routed it
again without the rule, which the trunk report counts as a changed net
(r23).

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
the lower layers.

The clock stage estimates every clock net with one pair of wire figures,
fitted to the extraction of run r19 at the slow corner. The table below
gives r19's extracted figures per class of net, which include the vias and
the corner's 12% on capacitance.

==================  =======  ============  ===========  ============  ===============
Nets                Count    Length (mm)   C (fF/um)    R (ohm/um)    Metal5, TM1
==================  =======  ============  ===========  ============  ===============
Trunk and branch    12       7.0           0.124        0.83          57%, 24%
Inside the trees    1,703    268.6         0.161        1.81          64%, 14%
Leaves              2,020    220.6         0.174        2.70          1%, 0%
==================  =======  ============  ===========  ============  ===============

Metal5's own figures (0.086 fF/um and 0.68 ohm/um), which the stage used
before, put every level of a local tree 50 to 100% early. With 0.167 fF/um
and 1.2 ohm/um, a placement estimate of r19's routed database gives the
extracted clock pin latencies with a mean error of 0.07 ns late and a
standard deviation of 0.11 ns, against 0.33 ns early and 0.17 ns with
Metal5's figures. The resistance is the value of best fit, lower than the
extracted one because the estimate's wires are shorter than the routes.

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
sign-off takes it. A tree is raised by pads ahead of its input, one
sg13g2_buf_4 for each 0.15 ns of shortfall, and a shortfall under 0.075 ns is
left. A chain of 0.6 ns or more takes an sg13g2_dlygate4sd3_1 behind its
first pad for each four sg13g2_buf_4, at about the same energy per edge, so
that the pads that run in blanking switch less. On a trial of the stage on
run r25's placement the always-on pads drew 0.44 mW at full toggle with the
delay cells, against 0.65 mW without. Pads are placed at the pins that they
take over, and a macro counts by its clock pin. Placed at the macro's
middle, the five pads ahead of a line buffer's read clock were legalized by
turns above and below the macro, 280 um apart, and made the pin 1.8 ns late
on run r13. Balancing runs in the steps below, each in rounds that stop when
nothing needs a pad.

- Within every local tree of a gated region, the branches below each net
  (buffers, clock gates and sinks) are brought to the latest of them, from
  the leaves up, in at most four rounds. The latest branch below a net is
  taken in the first round and kept as that net's goal. Measured again in
  every round, it crept up by the branches that legalizing left a little
  late, and 93 branches were still padded in the fourth round of a trial of
  r23's stage, against none with fixed goals. The always-on trees are left
  out, because their pads would run at every edge in blanking (101 pads and
  0.59 mW on clk_mac in run r17).
- On clk_csi and clk_rx, every net with two branches or more is balanced,
  and a branch counts at the latency that its own pads will give it. On
  clk_mac only nets with four branches or more are balanced, and a branch
  counts at its latency before its pads. Counted that way, a padded branch
  looks early to the net above. In r25 the receiver's synthesis gates ended
  between 1.89 and 2.27 ns on the estimate, and clk_rx's skew came to
  0.628 ns after extraction. With the first part of the rule alone, one of
  three synthesis gates on a net of three branches ended 0.4 ns ahead of
  the other two on a trial on r25's placement. The exact rule took the
  receiver from 1.914 to 2.323 ns to 2.122 to 2.371 ns on the trial's
  estimate. On clk_mac it raised the latest region, which sets the domain's
  target, from 2.52 to 2.63 ns, and its latest sinks to about 2.74 ns after
  extraction, over the insertion limit, so clk_mac keeps the first rule,
  with which it met its limits in r25.
- On each gate tap of a clock port, the synthesis gates' registers are
  brought to the latest of them by pads below each gate, which stop with the
  gate in blanking.
- Within every gated region, the taps and macro groups are brought to the
  latest of them or of the gate's own tree, as taken in the first round.
- Every regional gate, tap and macro group fed by a branch is brought to its
  domain's target, in at most five rounds. An always-on tap keeps this one
  chain ahead of its input.
- The ten PCS output flip-flops hang on a synthesis gate in the egress
  region, whose sinks the estimate reads about 0.2 ns late. In r25 they
  ended at 2.16 to 2.17 ns, under the window. They are padded to clk_mac's
  target in groups cut in halves of at most seven, and the pads stop with
  the egress gate in blanking. K-means groups of 9 and 1 put nine
  flip-flops on one pad in r27, over the fanout limit of 8.
- pcs_tx_hold's register, which samples at every edge on the always-on tree,
  is brought alone to the mean of the output port flip-flops, to the
  nearest pad, since the PCS window holds for all eleven.

The target of clk_mac is 2.40 ns, or its latest region where that is later.
With the wire figures of section 2 the estimate reads the extracted latency,
so the stage aims at the specification's figure. Up to run r22 it used
Metal5's figures and aimed at 2.15 ns. clk_csi and clk_rx are balanced to
their own latest regions.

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
- Local tree. The levels of sg13g2_buf_8 down to the leaf drivers, together with the pads that equalize the branches inside the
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
moved east of bank 3. They are placement estimates at the slow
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
at the slow corner, which the flow then timed with the fast corner's PCS
edge. The enables of the regional gates have 4.8 to 7.3 ns of setup
slack and 0.59 to 0.98 ns of hold slack.

5.2 Routed runs
---------------

Runs r09 to r27 were routed, extracted and reported by the trunk report in
both modes at both corners. The figures of r19 and the later runs at the
slow corner in func mode are given below, and those of the earlier runs are
in their records. r14 and later carry the RTL of the idle-power change,
whose control and queue regions did not exist before. r19 and later carry
the second idle-power change, with no pads inside the always-on trees. r22
is release 1.1. r23 is the first run of the stage's own local trees, r25
the sixth attempt, and r27 and r28 the seventh (section 5.3).

=================================  ==============  ==============  ==============  ==============  ==============
Region (mean, max in ns)           r19             r22             r23             r25             r27
=================================  ==============  ==============  ==============  ==============  ==============
clk_mac always-on                  2.793, 3.157    2.791, 3.129    2.390, 2.618    2.417, 2.551    2.366, 2.558
clk_mac banks 0 to 2 (latest)      2.779, 2.812    2.777, 2.821    2.468, 2.500    2.511, 2.546    2.495, 2.543
clk_mac bank 3                     3.146, 3.227    3.035, 3.262    2.637, 2.687    2.487, 2.538    2.358, 2.401
clk_mac egress                     2.606, 2.751    2.605, 2.755    2.296, 2.348    2.224, 2.319    2.243, 2.337
clk_mac packetizer                 2.791, 2.954    2.765, 2.902    2.518, 2.667    2.419, 2.547    2.377, 2.511
clk_mac control                    2.894, 3.268    2.891, 3.264    2.461, 2.668    2.366, 2.625    2.326, 2.615
clk_mac queue                      2.949, 3.354    2.896, 3.273    2.479, 2.689    2.406, 2.665    2.432, 2.698
clk_mac skew, all sinks            0.950           0.880           0.690           0.583           0.600
PCS port flip-flops                2.589 to 2.625  2.585 to 2.709  2.179 to 2.232  2.161 to 2.374  2.298 to 2.483
clk_csi, clk_rx max                2.433, 2.340    2.388, 2.392    2.473, 2.809    2.100, 2.483    2.027, 2.580
clk_csi, clk_rx skew               0.692, 0.647    0.648, 0.675    0.691, 0.447    0.565, 0.628    0.464, 0.423
Enable slack, worst setup, hold    4.58, 0.46      4.49, 0.50      4.35, 0.26      4.40, 0.40      4.46, 0.46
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
without its rule. In r19 the latest sinks are the queue
region's, 0.9 ns after the stage's 2.46 ns target, and clk_csi's always-on
tree, without its inner pads, starts at 1.741 ns against 2.133 ns in r17,
which raises clk_csi's skew to 0.692 ns.

5.3 Release 1.2
---------------

Run r28 (commit f403979) is r27's flow with the PCS output flip-flops cut in
halves and the eco stage's leaf step (section 6). It met every limit of
section 3.1 with extracted parasitics, and it is release 1.2. Its figures at
the slow corner in func mode are given below.

=================================  ==============
Region (mean, max in ns)           r28
=================================  ==============
clk_mac always-on                  2.372, 2.566
clk_mac banks 0 to 2 (latest)      2.498, 2.547
clk_mac bank 3                     2.350, 2.386
clk_mac egress                     2.248, 2.364
clk_mac packetizer                 2.375, 2.507
clk_mac control                    2.324, 2.614
clk_mac queue                      2.439, 2.660
clk_mac skew, all sinks            0.513
PCS port flip-flops                2.313 to 2.491
clk_csi, clk_rx max                2.028, 2.578
clk_csi, clk_rx skew               0.461, 0.425
Enable slack, worst setup, hold    4.46, 0.46
=================================  ==============

The stage still balances on a placement estimate, which reads the egress
region about 0.2 ns late and the receiver up to 0.15 ns early against
extraction. The eco stage's leaf step takes up what is left at a domain's
ends, and it changed two pads at each end of clk_mac in r28.

6. Eco stage
============

The eco stage holds the trunk as routed. While it routes and while it
places antenna diodes, every trunk and branch net is a special net whose wires and minimum-area patches are special
wires, with its global routes cleared (with them the router stopped,
DRT-0053), and it gets its own wires back afterwards. The stage stops if a
held net's shapes changed. In run r26 the trunk was released for antenna
repair, whose incremental global route took the wires of branch net
clknet_trunk_clk_mac_2_branch_0 although no diode went on it, and the stage
stopped. The patches are read from a DEF of the routed
database, because the odb path iterator leaves them out, and without them
the router passed a signal 0.2 um from a Metal4 patch (r13).

Before its first repair, the eco stage measures every clock sink at the
slow corner with the route stage's extraction and changes the leaves at the
ends of each domain. A leaf whose latest sink is past 2.67 ns loses the last
balancing pad above it, if every sink below that pad stays after the
domain's earliest sink. A leaf more than 0.55 ns ahead of its domain's
latest sink gets one sg13g2_buf_4 ahead of its driver for each 0.08 ns that
it is short, unless they would take its own latest sink past the domain's
latest. The goals keep 0.03 ns of the insertion limit and 0.05 ns of the
skew limit for the routing of the changes, which the stage routes with its
other repairs. On r27's routed database this removed two pads above the
queue's late leaves and added one pad on each of two early egress leaves,
and clk_mac read 2.149 to 2.669 ns before the changes were routed. A larger
driver on the late leaves, tried first, loaded the net above them and took
the latest sink from 2.709 to 2.724 ns.

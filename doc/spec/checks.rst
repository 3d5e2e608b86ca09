=============================================================================
Project checks
=============================================================================

The sign-off command judges function, logic, layout and timing. Six short
checks of the project cover the targets that it does not measure: no control
output of ctb is unknown after reset, a pattern shifts through every scan
chain in exactly the chain's length, the clock trunk meets its insertion,
skew, port flop and enable targets, standard-cell power in blanking stays
within its share of full load, the hand-off Liberty views are nowhere
optimistic against the routed database, and no gate of the GDS, the SRAM
macros' own included, breaks an antenna rule. Each check is a make target of
``scripts/checks.mk`` and writes under ``build/checks/`` (``CHECKS_BUILD``).

The targets and their inputs are listed below.

==============  ==========================  ============================================  ===============
Target          Script                      Input                                         Make variable
==============  ==========================  ============================================  ===============
four-state      scripts/four_state_sim.py   RTL of design.json                            none
scan-shift      scripts/scan_shift_sim.py   Final netlist and the scan chain report       SCAN_NETLIST,
                                                                                          SCAN_CHAINS
trunk-report    scripts/trunk_report.py     Routed database, SPEF of each corner,         CHECKS_ODB,
                                            database as routed                            TRUNK_SPEF,
                                                                                          TRUNK_ROUTED
idle-power      scripts/idle_power.py       Routed database, nominal SPEF, bench of       CHECKS_ODB,
                                            design.json                                   POWER_SPEF
liberty-check   scripts/views/              Port figures of the database and of the       VIEW_REPORTS
                compare_liberty.py          views read back, at each corner
gds-antenna     scripts/gds_antenna.py      GDS, final DEF and the LEF files that size    ANTENNA_GDS,
                                            its cells                                     ANTENNA_DEF,
                                                                                          ANTENNA_LEFS
==============  ==========================  ============================================  ===============

Every input defaults to the flow's output under ``build/flow/ctb/``
(``CHECKS_FLOW``). The table below gives the defaults.

===============  ==========================================
Variable         Default
===============  ==========================================
CHECKS_ODB       build/flow/ctb/finish.odb
SCAN_NETLIST     build/flow/ctb/handoff/ctb.v
SCAN_CHAINS      build/flow/ctb/reports/scan_chains.rpt
TRUNK_SPEF       build/flow/ctb/handoff/ctb_{corner}.spef
TRUNK_ROUTED     build/flow/ctb/route.odb
TRUNK_THREADS    4, the threads of each trunk report session
POWER_SPEF       build/flow/ctb/finish.spef
VIEW_REPORTS     build/flow/ctb/reports
ANTENNA_GDS      build/flow/ctb/handoff/ctb.gds
ANTENNA_DEF      build/flow/ctb/finish.def
ANTENNA_LEFS     the flow's technology, cell and SRAM LEF files
===============  ==========================================

``make checks`` runs all six. A check that cannot run fails. A missing tool,
input file or report section, a line of tool output that the script does not
parse, a crash and a time-out each end the target with ``FAIL`` and a
non-zero exit, never with a pass or a skip.

Every check also has a bad input in ``tests/cases/`` and a target named after
it with ``-case`` (``make checks-cases`` runs all of them). That target passes
only when the check fails on the bad input with the expected message, so a
check that stops failing, or fails for another reason, is seen at once.

1. Four-state reset simulation
==============================

1.1 Run
-------

The RTL of ``design.json`` is compiled by Icarus Verilog (``iverilog -g2012
-DFUNCTIONAL``) with the testbench ``tests/four_state/four_state_tb.sv``. The
SRAM macros use the PDK's functional models and the clock gates the PDK's
model of ``sg13g2_slgcp_1``. Icarus prints one ``sorry`` line for each
``ifnone`` timing path of the PDK's cell file and skips it, which does not
matter in a zero-delay run.

The clocks run at their functional periods (8.0, 10.0 and 7.999 ns). Every
input is held at a known value, zero except ``ptp_time``, which counts. The
three resets are held low for 24 clk_mac cycles and released together, 1.7 ns
after a clk_mac edge, so the release never coincides with an edge of any
clock.

1.2 Limit
---------

From two clk_mac cycles after the release and for 400 cycles, none of the
signals below may be X or Z.

=========================================  =============================================================
Signal                                     Sampled
=========================================  =============================================================
pcs_tx_en, pcs_tx_er, exp_tready           2 ns after each clk_mac edge
pcs_txd                                    As above, while pcs_tx_en or pcs_tx_er is not 0
u_clock_control clk_pkt, clk_bank[3:0],    1 ns after each edge of the gate's clock, and at every change
clk_egress, clk_unpack
=========================================  =============================================================

The regional clocks are included because an unknown gate enable leaves a
whole region's clock unknown. Data outputs (``sts_rdata``) are left to the
bench.

1.3 Bad input
-------------

``tests/cases/four_state_lost_reset.sv`` is compiled as a second top module.
It holds the express ingress fill count (``u_express_ingress.used``) at X
through the reset, as a register without its reset would be, so
``exp_tready`` stays unknown. ``make four-state-case`` expects a line
``FOUR_STATE unknown ... exp_tready x``. The case names an RTL signal, so it
must follow a rename of that signal.

2. Scan shift simulation
========================

2.1 Run
-------

The final netlist is simulated by Icarus with the testbench
``tests/scan_shift/scan_shift_tb.sv``. The chain report is the one that the
scan stage writes (``scan_stitch`` in ``flow/ctb/scan.tcl``), with one row
per flip-flop or lockup latch in shift order. Chain N runs from
``scan_in[N]`` to ``scan_out[N]``. A chain's length is its number of
flip-flops, since a lockup latch passes its data in the low phase of the
clock and adds no shift cycle.

The standard cells and macros use the PDK's own Verilog models, the macros
with ``-DFUNCTIONAL``, except the scan flip-flops. Their PDK models give Q
no delay, so in a zero-delay run a flip-flop on a deeper clock branch took
its neighbour's new bit in the same edge (18 of 1,413 stages of chain 6 on
run r04). ``tests/scan_shift/scan_flops.v`` models them from their Liberty
function with 0.1 ns from clock to Q, and the script leaves them out of a
run-time copy of the PDK's cell models.

In the run scan_en and test_mode are 1, the resets are high, every other
input is 0, and one 25 MHz clock drives clk_mac, clk_csi and clk_rx. No chain
crosses a domain, so the phases of the three clocks do not matter. Each
chain takes a random pattern of the longest chain's length plus 64 bits.
``scan_in`` changes 5 ns after the falling edge and ``scan_out`` is sampled
5 ns before the rising edge.

2.2 Limit
---------

For every chain of length L in the report, the bit sampled before edge j must
equal the bit applied before edge j - L, at every edge from L on, with no X
or Z. Every ``scan_out`` bit must belong to a chain in the report, and the
positions of each chain must run from 0 without a gap. The flip-flops of the
report must be exactly the scan flip-flops (``sg13g2_sdf*``) of the netlist,
so that a flip-flop left off every chain also fails. The script reports the
length after which the pattern did arrive.

2.3 Bad input
-------------

``tests/cases/scan_shift_skipped_flop.v`` is a hand-written structure of
eight short chains with the ports of ctb, and
``tests/cases/scan_shift_skipped_flop.rpt`` its chain report. Chain 0 passes
a clock gate and a lockup latch and is correct. The middle flip-flop of
chain 1 takes its scan data from ``scan_in[1]``, so a pattern arrives after
two shift clocks where the report gives three.
``make scan-shift-case`` expects ``chain 1: report gives 3 flops, pattern
arrives after 2``.

3. Trunk report
===============

3.1 Run
-------

``scripts/trunk_report.tcl`` runs in one OpenROAD session for each mode
(``func``, ``shift``) and corner (slow, fast), four in all. Each session
reads the routed database, the PDK's Liberty of its one corner and the
hand-off SPEF of that corner, then the mode's SDC as sign-off reads it, with
the tree marked as built, and propagates every clock. One corner is loaded
at a time because with several corners loaded the timer mixes the corners'
arrivals on the gated clocks.

A driver that has loads but no parasitics in the SPEF, or only part of them,
fails the check, since it shows that the SPEF was extracted from another
database. Unused macro outputs, open input ports and unconnected tie cells
have no parasitics and are not counted.

A sink is a register clock pin or a macro clock pin. Its latency is the mean
of its early and late clock arrival, which takes the 5% OCV derate out again.
A sink belongs to the region of the last regional gate
(``u_clock_control/u_gate_*``) on its clock path, or to the always-on part of
the clock port that its path starts from. Sinks behind the clock gates from
synthesis count in the region of the regional gate above them. A path through
any cell other than a buffer, an inverter, a delay cell or a clock gate is
reported as a region of its own and fails the check.

The PCS port flops are the register behind each of ``pcs_txd[7:0]``,
``pcs_tx_en`` and ``pcs_tx_er``, and the register that ``pcs_tx_hold`` feeds,
eleven in all. The enable slack of a regional gate is the setup and hold
slack of the clock gating check at the GATE pin of its ``sg13g2_slgcp_1``.

Each sink's clock path is also cut into the levels of the clock chapter's
latency budget (Clock trunk and local trees, section 3.3), at the points
listed below. A tree is the regional gate, tap or macro group that its
branch feeds, or the port for clk_rx. Instances are recognized by the names
that the clock stage gives them.

=======================  =====================================================
Level                    Point on the path
=======================  =====================================================
Trunk centre             Output of the last ``clock_trunk_PORT_N``
Branch                   Output of ``clock_trunk_PORT_N_branch_M``
Tree input               Clock pin of the regional gate, or input of the
                         ``clock_tap_*`` or ``clock_macro_*`` buffer
Tree root                Output of the gate's ``clock_drive_*`` buffer, or of
                         the tap or macro buffer
Leaf drivers             Output of the buffer that drives the synthesis gate,
                         or the sink where no synthesis gate follows
Synthesis gates          GCLK of the first clock gate below the tree root
Sinks                    Register or macro clock pin
=======================  =====================================================

For every tree and level the report gives the distinct pins, the sinks
below them, the mean and greatest arrival over those sinks, and the step,
which is the mean over the sinks of the arrival less that of the level
above. A clk_mac level whose step exceeds its budget is marked. The step into
a tree's input holds the pads ahead of it, so there it is marked only when
the tree has such pads and its mean sink latency is over 2.4 ns. The marks
do not fail the check, since the insertion and skew limits judge the sum.
A sink whose path does not reach a port, or a level point without a clock
arrival, fails it.

The balancing pads (``clock_pad_N``) on each tree's sink paths are counted,
those ahead of the tree input apart from those inside the tree, together
with every pad in the database.

Two more sessions read only a database each, the one as routed
(``TRUNK_ROUTED``, ``route.odb`` of the flow) and the one that the report
reads (``CHECKS_ODB``). Each takes the nets on the trunk and branch buffers
(``clock_trunk_*``), the port nets among them, and gives each net's routing
rule, and from ``report_wire_length -detailed_route`` its pins, vias and
wire length on every layer.

3.2 Limits
----------

The limits below are the specification's.

=====================================  ========================  =====================
Figure                                 Where                     Limit
=====================================  ========================  =====================
Insertion delay, latest sink           Each domain, slow corner  2.7 ns or less
Skew, latest minus earliest sink       Each domain, slow corner  0.6 ns or less
PCS port flop clock arrival            func, slow corner         2.2 to 2.6 ns
Enable setup and hold slack            Every gate, both modes,   0 or more
                                       both corners
=====================================  ========================  =====================

The trunk and branch nets of the final database must have the rule, pins,
vias and wire length on every layer (to 0.01 um) that they were routed with,
since the eco stage must leave them as routed. This is the clock chapter's
rule rather than the specification's.

Every one of the ten regions (packetizer, bank 0 to 3, egress, clk_mac
always-on, unpacker, clk_csi always-on, clk_rx always-on), every domain and
every gate must be present in each mode and corner. A sink without a clock
arrival and a port without exactly one port flop also fail. The report
(``build/checks/trunk_report.rst``) gives insertion delay (minimum, maximum,
mean) and skew per region and domain, the port flop arrivals and the enable
slack of each gate, in every mode and corner. Its further sections give the
latency by tree level and the pad counts in func mode at the slow corner,
and the routing of every trunk and branch net in both databases. Each of
the seven gated regions and clk_rx must have its levels in every mode and
corner, and every clk_mac tree its trunk centre, branch, input, root and
sinks.

3.3 Bad input
-------------

``tests/cases/trunk_report_skew.tsv`` holds measured rows in the form that
the Tcl part writes, in which bank 2 starts 0.26 ns early and clk_mac skew is
0.63 ns at the slow corner. ``make trunk-report-case`` judges these rows
(``--measured``) as the regions, domains, port flops and gates part
(``--parts trees``), and expects ``func slow: clk_mac skew 0.630 ns, limit
0.6``.

``tests/cases/trunk_routing_rerouted.tsv`` holds the routing rows of two
trunk nets in both databases. In the final one, ``clknet_trunk_clk_mac_2``
has lost its rule and 48.6 um of its Metal5 has moved to Metal4.
``make trunk-routing-case`` judges the routing part alone (``--parts
routing``) and expects ``routing: clknet_trunk_clk_mac_2 differs from the
routed database: rule clock_trunk to none, Metal4 26.41 to 38.07 um, Metal5
367.14 to 318.52 um``. A report judged in part names the parts that were
left out. ``make trunk-report`` always judges all three.

4. Idle power
=============

4.1 Activity
------------

The activity comes from the sustained workload run of the bench
(``+test=workload +period_ns=8.0``) on the netlist of the routed database.
The netlist is used rather than the RTL because it holds the clock tree, the
regional gates, the clock gates from synthesis, the scan multiplexers and the
hold buffers, whose power the RTL does not show, and because its instance
names are those of the database, so every cell output gets its own activity.
The netlist is written from the database without fill, decap and antenna
cells.

Verilator builds the bench of ``design.json`` on the netlist with
``--timing --trace-saif`` and the PDK's functional SRAM models. Verilator
ignores the specify blocks of the PDK's cell models, which leaves the delayed
inputs of their timing checks undriven, so a flip-flop never changes. The
standard cells are therefore modelled from the functions, flip-flops, latches
and clock gates of the PDK's typical Liberty file. Only cell outputs and
ports are traced.

The bench is run twice. The first run must end with ``BENCH PASS`` and gives
the lines ``FIGURE full_start_ns``, ``full_end_ns``, ``idle_start_ns`` and
``idle_end_ns``. The full-load window runs from the first to the last frame
start of the backlogged part of the workload, and the idle window covers
2,500 clk_mac cycles of vertical blanking. The bench opens it 250 cycles
after it has seen 300 cycles without activity on the lane, the express
source or the PPI, so the window starts about 550 cycles after the last
frame has left the lane. The second run writes one SAIF file for each window
and must print the same figures.

Verilator's SAIF file counts the high time and the transitions of each
signal from the moment that the file is opened, but gives its duration from
time 0, so the script takes the window's length as that duration less the
window's start. The timer's SAIF reader takes no instance name that holds a
divider or a bracket, which every flat name of this netlist does. The script
therefore passes the activity of each cell output and input port to the
timer with ``set_power_activity`` (transitions per ns and duty).

4.2 Power
---------

``scripts/idle_power.tcl`` reads the routed database with the PDK's typical
Liberty (``typ_1p20V_25C`` for cells and macros) and the nominal SPEF that
the flow extracts from the same database (``finish.spef``, from which it
scales the slow and fast SPEF). The typical corner is used because the idle
target protects the camera's thermal budget, which follows the average
dissipation at nominal supply and temperature, and because sign-off takes
its own power figure at the typical corner. The functional SDC is read with
the tree marked as built, and every clock is propagated. Standard-cell power
is the sum of the sequential, combinational and clock groups of
``report_power``. Macros and pads are left out.

The timer keeps no activity on the read-data outputs of the SRAM macros, nor
on the buffers that those outputs drive directly, although the activity
file holds it for them. On the trial database these were 586 of 47,567 cell
outputs, and the log lists them by cell type
(``IDLE_POWER without activity``). Their switching counts as zero. Reads
happen only under load, so this lowers the full-load figure and errs towards
a higher idle share.

4.3 Limits
----------

Standard-cell power in the idle window must be at most 18% of that in the
full-load window. The figure is not judged, and the check fails, when any of
the conditions below holds in either window:

- fewer than 95% of the cell outputs have activity from the simulation, or
  from the clock on the ungated part of a tree
- a pin of the activity file is not found in the database
- clk_mac differs by more than 1% from two transitions per 8.0 ns period
- a driver with loads has no parasitics, or only part of them, in the SPEF

4.4 Bad input
-------------

``tests/cases/idle_power_over_limit.tsv`` holds measured rows in the form
that the script writes, with blanking at 31% of full load.
``make idle-power-case`` judges these rows (``--measured``) and expects
``idle-power: FAIL idle standard-cell power is 31.0% of full load``.

5. Liberty view check
=====================

5.1 Views
---------

The hand-off Liberty views are written for each corner (slow, typical, fast)
as an early and a late view, ``ctb_CORNER_early.lib`` and
``ctb_CORNER_late.lib``. The chip's timer takes setup and the latest
clock-to-output from the late view, and hold and the earliest clock-to-output
from the early view (OpenSTA: ``read_liberty -max`` and ``-min``).

One OpenROAD session per corner reads the final database with that corner's
SPEF and the functional SDC without its driving cells and source latency,
writes OpenROAD's timing model (``write_timing_model``) and measures the
database's port figures with the SDC's 5% derates
(``scripts/views/port_timing.tcl``). Each figure is taken for each port,
kind, clock and port transition. An input's setup figure is its data arrival
less the capture clock latency plus the setup time, and its hold figure the
capture latency less the data arrival plus the hold time. An output's
figures are its latest and earliest arrival after the launching edge.

The model is then read back in OpenSTA, alone, with the same SDC, and the
same figures are measured on it. ``scripts/views/liberty_view.py`` moves every
table of every arc by a constant, so that the read-back figure becomes the
database's figure plus 2 ps on the pessimistic side. A setup or hold
constraint moves the figure one for one, because the timer does not derate a
check arc. A clock-to-output table moves it by the derate (1.05 late, 0.95
early), because it is a cell delay. The late view takes the offsets of the
latest clock-to-output and the early view those of the earliest. The clock
tree path arcs are left as the model gives them.

5.2 Limit
---------

``make liberty-check`` reads both views of each corner back as the chip
reads them and measures the same figures again.
``scripts/views/compare_liberty.py`` writes
``build/flow/ctb/reports/liberty_check.rpt`` and fails when any figure of
the views is optimistic against the database's, more than 0.050 ns
pessimistic, or has no counterpart on the other side. Pessimism is the
view's figure less the database's, and the reverse for the earliest
clock-to-output.

5.3 Bad input
-------------

``make liberty-check-case`` copies the slow early view with the hold
constraint of pcs_tx_hold's rising data lowered by 0.1 ns
(``scripts/views/optimistic_arc.py``), reads it back with the slow late view
and expects ``liberty-check: slow pcs_tx_hold hold clk_mac rise: optimistic
by 0.09``. It needs the views of a routed database, so it runs beside the
sign-off run (``make checks-view-cases``) and not in CI.

6. Antennas on the GDS
======================

6.1 Run
-------

Sign-off's antenna check runs check_antennas, which knows a macro only from
its LEF. The SRAMs' LEF gives each input its gate area and the metal of its
Metal2 pin, but not the wire inside the macro that joins the pin to its
gates. The kit's KLayout deck reads the whole GDS, but it treats a net as
protected when any diffusion lies on it, however high the metal that joins
them, and most faults at the macro pins pass there too.

``scripts/gds_antenna.py`` therefore writes a copy of the kit's deck
(``antenna.drc``) into its output folder at run time, with three edits. A
metal or via layer's area counts toward a gate's ratio only while no diode
or driver of more than 0.16 um2 is joined to the gate by that layer and the
layers below it. The protected branch of the rules (Ant.e and Ant.f) is
dropped, so every gate is held to the unprotected limits. The script stops
when the kit's deck no longer holds each edited line exactly once. KLayout
then runs the copy on the GDS in deep mode with 4 threads.

6.2 Limit
---------

No gate may exceed the deck's limits, which are those of the technology LEF:
a cumulative metal ratio of 200 (Ant.b) and a cumulative via ratio of 20
(Ant.d), a poly ratio of 200 (Ant.a) and a contact ratio of 20 (Ant.c). A
ratio of exactly the limit also fails. The script writes ``antenna.rpt``
with one line for each gate over a limit, at the first layer where it is
over, with its ratio, its location and the cell of the final DEF that holds
it, and fails when there is any such line. A deck that stops early, a report
that is missing or cannot be read and a marker of an unknown rule or without
its ratio each fail the check.

6.3 Bad input
-------------

``tests/cases/gds_antenna_late_diode.py`` is a KLayout script that draws one
gate of 0.26 um2 with 80 um2 of Metal3 on it. A diode of 1 um2 is joined to
that wire only through Metal4. The kit's deck passes this layout, because the
net holds a diode. ``make gds-antenna-case`` expects ``gds-antenna:
Ant.b_Metal3 ratio 308.9 (limit 200)``.

7. Run times
============

The checks were last run on the routed database of run r09
(``CHECKS_FLOW=build/flow/r09``), on a machine that was running a sign-off
run beside them, so the times can vary by a factor of two. The four-state
time is from its run at commit b1f3001, beside a flow run. The results are
listed below. The four-state check reads only the RTL. Every bad-input
target finished in under 2 s.

==============  =========  ===============================================================
Check           Time       Result on r09
==============  =========  ===============================================================
four-state      3 s        Pass, 400 cycles after reset, no unknown control output
scan-shift      77 s       Pass, 8 chains of 988 to 1,413 flip-flops, 8,748 in all
trunk-report    322 s      Fail, clk_mac insertion 3.665 ns and skew 1.103 ns at slow,
                           PCS port flops at 2.890 to 2.987 ns, enable slack not negative,
                           all nine trunk and branch nets changed after routing
idle-power      549 s      Fail, idle standard-cell power 15.57 mW, 70.5% of 22.08 mW
==============  =========  ===============================================================

The trunk report ran with two threads per session (``TRUNK_THREADS=2``) beside
flow runs. Of the 549 s of the idle-power check, the Verilator build took
about 345 s, the two bench runs about 30 s together, and the two power
sessions 75 s and 88 s.

The antenna check on the GDS came later and was timed on its own runs. It
took 10 minutes 39 s on release 1.5's GDS (run r39), where it failed on 11
gates, and about 11 minutes on run r42's GDS beside a sign-off run, where it
passed. KLayout used about 1.8 GB. Its bad input finishes in about 3 s.

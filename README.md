# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after routing: macros in blue, cell density in grey, clock gates in red](runs/r22_signoff.png)

*Run r22 (RTL 864b144, flow and constraints af20bd3), 2,376 x 1,584 um, from `make signoff` on a clean checkout (runs/r22_signoff.rst).*

**Status: release 1.1, not signed off.** Run r22 is `make signoff` of commit
af20bd3 from a clean checkout with an empty build folder, which took 5,672 s
(1 h 35 min). The sign-off command gave SIGNOFF PASS for ctb in both modes,
with all 28 checks passed. Among the project's own checks, idle power (16.9%
of full load), scan shift and the four-state check pass, and the trunk
report fails on clock insertion, skew and the PCS port flip-flops' window.
The block is therefore not signed off. The trunk report's misses stand in
`signoff/pending` after seven attempts. The views of the release are those
that `make handoff` built from r22's database. The head of the repository
differs from the release in its clock and eco stages, which carry the
seventh attempt with a fix made after its run (run r27, below), and no full
run of the head has finished. The RTL is frozen at commit 864b144
(specification, section 9). Release 1.0 (commit bf9e866, run r17) was the
first release that passed the sign-off command.

## Targets and results

The figures below come from run r22 at commit af20bd3 unless the last column
names another run. Runs are recorded under `runs/`, and every open item
stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | met | bench `workload`, r22 |
| Express latency on an idle link | at most 6 cycles | 3 (also after the egress gate has closed) | met | bench `express`, `idle_express`, r22 |
| Bench runs, RTL | all pass | 12 of 12 runs, 17 of 17 items | met | signoff r22 |
| Bench on both netlists (gatesim) | all pass | 24 of 24 items | met | signoff r22 |
| Coverage | 90% of lines and branches | 100% of lines, 99.87% of branches | met | signoff r22 |
| Mutants caught, all and control logic | 85% and 70% | 93% (28 of 30) and 90% (18 of 20), survivors in W-10 | met | signoff r22 |
| Equivalence, structure | pass | pass | met | signoff r22 |
| Crossings | every crossing listed | pass | met | signoff r22 |
| Setup, func, slow corner | at least 0 | 0.225 ns | met | signoff r22 |
| Hold, func and shift, all corners | at least 0 | 0.028 ns at worst (pcs_txd[1] output, func, fast) | met | signoff r22 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | met | signoff r22 |
| Clock slew | at most 150 ps at typical | 56.5 ps at worst | met | signoff r22 |
| Antenna | no violation | pass | met | signoff r22 |
| Routing | no marker, open or short | pass | met | signoff r22 |
| Placement, grid, parasitics | clean | clean | met | signoff r22 |
| LVS | clean | clean | met | signoff r22 |
| DRC | clean | clean, 862 rules (density not checked) | met | signoff r22 |
| Static IR drop per rail | at most 3% | 0.128% (1.54 mV) | met | signoff r22 |
| Die area (outline frozen with the RTL) | at most 3,777,000 um2 | 3,762,396 um2, 3:2 within a site | met | floorplan check, r22 |
| Utilization after routing | 53% | 54.5% | met | r22 |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 3.273 ns, clk_csi 2.388, clk_rx 2.392 | open | trunk report r22 |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 0.880 ns, clk_csi 0.648, clk_rx 0.675 | open | trunk report r22 |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.585 to 2.604 ns, pcs_tx_hold's 2.709 ns | open | trunk report r22 |
| Gate enable slack, 13 gates, both modes and corners | at least 0 | setup 4.491 ns, hold 0.501 ns at worst | met | trunk report r22 |
| Idle standard-cell power in blanking | at most 18% of full load | 16.9% (3.65 of 21.60 mW) | met | `make idle-power` r22 |
| Scan shift through every chain | every chain | 8 chains, 8,929 flops, exact lengths | met | `make scan-shift` r22 |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | met | `make four-state` r22 |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | met | `make sweep`, RTL 864b144 |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | met | `make model`, 5ac5117 |

One item is open: the clock tree's latency and skew. The clock stage of the
release balances its trees on a placement estimate with Metal5's wire
figures, which sees each level of a local tree 50 to 100% faster than
extraction does, and OpenROAD's tree builder puts the deepest registers 8
buffers below their gate. The queue and control regions therefore end up to
0.9 ns after the stage's target. Run r23 (commit 16be9d5) tried a stage that
estimates clock nets with extracted figures and builds the local trees
itself. It passed the sign-off command, met clk_mac's insertion limit (2.689
ns, skew 0.690 ns) and put the PCS output flip-flops in their window, but
its always-on trees took idle power to 18.8% of full load, so release 1.1
keeps the old stage (runs/r23_signoff.rst). Run r24 (commit 677bbfd) built the
always-on trees with about half as many buffers, which left the express
ingress port registers 0.63 ns ahead of the mean of clk_mac's port registers
(limit 0.5 ns), so that stage was not kept either. Run r25 (commit 8e2b3ad)
put each domain's always-on registers and synthesis gates on separate taps
by location and fixed the balancing goals in the first round. It passed the
sign-off command with all 28 checks, and clk_mac met its
limits (2.082 to 2.665 ns, skew 0.583 ns) and clk_csi its skew (0.565 ns),
and only clk_rx's skew (0.628 ns) and the PCS output flip-flops (2.161 to
2.170 ns, 0.03 ns under the window) missed, but the pads ahead of the
always-on trees took idle power to 18.3% of full load
(runs/r25_signoff.rst). Run r26, which built those pad chains from delay
cells, stopped in the eco stage (runs/r26_eco.rst). Run r27 (commit aac8723)
took r26's stage, balanced clk_csi's and clk_rx's trees exactly and padded
the PCS output flip-flops to clk_mac's target. Its trunk report missed only
clk_mac's skew, 0.6001 ns against 0.6 (2.098 to 2.698 ns), with clk_rx's
skew at 0.423 ns, the PCS flip-flops at 2.298 to 2.483 ns and idle power at
17.4% of full load, but the sign-off command failed on one fanout pin, a
pad that drove nine PCS output flip-flops (runs/r27_signoff.rst). The head
(commit f403979) splits that group and adds a step to the eco stage that
removes a balancing pad above clock leaves past 2.67 ns and pads leaves more
than 0.55 ns ahead of their domain's latest sink, which took clk_mac to
2.149 to 2.669 ns on r27's routed database before the changes were routed.

## Documents

The specification is `doc/plan.rst` with its chapters under `doc/spec/`.
What is seen at the ports and registers is in `doc/interface.rst`, and the
findings of the design reviews with the runs that cover them are in
`doc/design_review.rst`. Run records are under `runs/`.

## Tools

The project needs the installed tools of the IHP SG13G2 machine: Yosys with
its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
the kit under `$PDK_ROOT`. Sign-off is the installed command `signoff`, which
the project uses and does not modify; only its `SIGNOFF PASS` counts as signed
off. The Murphi models need Debian's `rumur` package.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants and coverage, the four-state check, the checks' bad inputs, the flow through placement, the early constraint check and the floorplan check |
| `make bench` | The top-level testbench under `signoff` |
| `make place` | Synthesis, floorplan, power grid and placement |
| `make model` | The Murphi models of the preemption merge (outside CI) |
| `make sweep` | The queue simulation at 4 to 8 streams (outside CI) |
| `make cts`, `make route`, `make eco`, `make finish`, `make handoff` | Clock tree, routing, timing repair on the routed database, fill and GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make checks`, `make checks-cases` | The project's own checks, and each on its bad input |
| `make signoff` | Every stage to GDS, the full sign-off run and the project's checks (hours) |

# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after routing: macros in blue, cell density in grey, clock gates in red](runs/r11_route.png)

*Run r11 (RTL 371788b, flow 6f8eb77), 2,376 x 1,584 um, from `make signoff` on a clean checkout.*

**Status: not signed off, and release 1.0 is not declared.** Run r11 took
the RTL of the idle-power change through every stage to GDS and through
`signoff run` in both modes from a clean checkout. Setup and hold are met
at every corner, the bench and its netlist runs pass, and idle power fell
from 70.5% to 24.5% of full load. What is open: the clock tree is up to
1.3 ns later than its target, the eco stage's router reworks the trunk nets
and their second routing leaves spacing breaks, ten nets miss the slew
limit and 23 clock pins the clock slew limit, and idle power is still over
18%. The RTL is frozen at commit 371788b (specification, section 9).

## Targets and results

The figures below come from the runs named in the last column, each at the
commit given in the runs table. Runs are recorded under `runs/`, and every
open item stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | met | bench `workload`, r11 |
| Express latency on an idle link | at most 6 cycles | 3 (also after the egress gate has closed) | met | bench `express`, `idle_express`, r11 |
| Bench runs, RTL | all pass | 12 of 12, with 14 cases of the idle-power change | met | signoff r11 |
| Bench on both netlists (gatesim) | all pass | 24 of 24 items | met | signoff r11 |
| Coverage | 90% of lines and branches | 100% lines, 99.87% branches | met | signoff r11 |
| Mutants caught, all and control logic | 85% and 70% | 27 of 30, 18 of 20 (survivors in W-10) | met | signoff r11 |
| Equivalence, structure | pass | pass | met | signoff r11 |
| Crossings | every crossing listed | one unlisted (entry renamed at 2324ff1, not rerun) | open | signoff r11 |
| Setup, func, slow corner | at least 0 | 0.029 ns | met | signoff r11 |
| Hold, func and shift, all corners | at least 0 | 0.042 ns at worst (fast) | met | signoff r11 |
| Slew, capacitance, fanout | Liberty and SDC limits | 10 pins over the slew limit at slow, worst 1.192 ns | open | signoff r11 |
| Clock slew | at most 150 ps at typical | 286.7 ps, 23 of 8,942 pins | open | signoff r11 |
| Antenna | no violation | one trunk net, ratio 543.68 (fixed at 2324ff1, not rerun) | open | signoff r11 |
| Routing | no marker, open or short | 26 Metal5 and 3 TopMetal1 spacing breaks at the rerouted trunk | open | signoff r11 |
| Placement, grid, parasitics | clean | clean | met | signoff r11 |
| LVS | clean | clean | met | signoff r11 |
| DRC | clean | r10: trunk shapes only (4); r11 still running when this landed | open | signoff r10 |
| Static IR drop per rail | at most 3% | 0.11% (1.30 mV) | met | signoff r11 |
| Die area (outline frozen with the RTL) | at most 3,777,000 um2 | 3,762,365 um2, 3:2 within a site | met | floorplan check, r11 |
| Utilization after routing | 53% | 54.1% | met | r11 |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 3.704 ns, clk_csi 2.467, clk_rx 2.697 | open | trunk report r11 |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 1.212 ns, clk_csi 0.414, clk_rx 0.787 | open | trunk report r11 |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.654 to 2.710 ns | open | trunk report r11 |
| Gate enable slack, 13 gates, both modes and corners | at least 0 | setup 4.066 ns, hold 0.501 ns at worst | met | trunk report r11 |
| Idle standard-cell power in blanking | at most 18% of full load | 24.5% (5.21 of 21.24 mW) | open | `make idle-power` r11 |
| Scan shift through every chain | every chain | 8 chains, 8,929 flops, exact lengths | met | `make scan-shift` r11 |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | met | `make four-state`, CI at 1e265a2 |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | met | `make sweep`, 27681fd |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | met | `make model`, 5ac5117 |

What is open, in order of the work that follows: the clock tree, whose
control region (1,164 sinks spread over the block on one local tree) sets
every other region's latency through balancing pads; the eco stage, whose
router reworks the trunk nets (r10 left two open, r11's second routing of
them left 29 spacing breaks); slew and clock slew; and the rest of the idle
power. `make signoff` runs in one piece from a clean checkout (r10 in
2 h 30 min, r11's flow in 96 minutes to the views).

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

# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after routing: macros in blue, cell density in grey, clock gates in red](runs/r17_route.png)

*Run r17 (RTL 371788b, flow and constraints bf9e866), 2,376 x 1,584 um, from `make signoff` on a clean checkout (runs/r17_signoff.rst).*

**Status: not signed off.** Release 1.0 is commit bf9e866. Its `make
signoff` from a clean checkout with an empty build folder is run r17, which
took 5,923 s (1 h 39 min). The sign-off command gave SIGNOFF PASS for ctb in
both modes: 28 checks passed and six did not apply. Two of the project's own
checks fail. In the trunk report the latest clk_mac sink is 0.91 ns over the
insertion limit and the skew is twice its limit, and idle power is 24.7% of
full load against 18%. Both stand in `signoff/pending` with their figures
and causes. `make handoff` builds the views from the database of r17. The
RTL is frozen at commit 371788b (specification, section 9).

## Targets and results

The figures below come from run r17 at commit bf9e866 unless the last column
names another run. Runs are recorded under `runs/`, and every open item
stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | met | bench `workload`, r17 |
| Express latency on an idle link | at most 6 cycles | 3 (also after the egress gate has closed) | met | bench `express`, `idle_express`, r17 |
| Bench runs, RTL | all pass | 12 of 12 runs, 17 of 17 items | met | signoff r17 |
| Bench on both netlists (gatesim) | all pass | 24 of 24 items | met | signoff r17 |
| Coverage | 90% of lines and branches | 100% of lines, 99.87% of branches | met | signoff r17 |
| Mutants caught, all and control logic | 85% and 70% | 90% (27 of 30) and 90% (18 of 20), survivors in W-10 | met | signoff r17 |
| Equivalence, structure | pass | pass | met | signoff r17 |
| Crossings | every crossing listed | pass | met | signoff r17 |
| Setup, func, slow corner | at least 0 | 0.061 ns | met | signoff r17 |
| Hold, func and shift, all corners | at least 0 | 0.023 ns at worst (func, fast) | met | signoff r17 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | met | signoff r17 |
| Clock slew | at most 150 ps at typical | 62 ps at worst | met | signoff r17 |
| Antenna | no violation | pass | met | signoff r17 |
| Routing | no marker, open or short | pass | met | signoff r17 |
| Placement, grid, parasitics | clean | clean | met | signoff r17 |
| LVS | clean | clean | met | signoff r17 |
| DRC | clean | clean, 862 rules (density not checked) | met | signoff r17 |
| Static IR drop per rail | at most 3% | 0.23% on VSS, 0.12% on VDD | met | signoff r17 |
| Die area (outline frozen with the RTL) | at most 3,777,000 um2 | 3,762,396 um2, 3:2 within a site | met | floorplan check, r17 |
| Utilization after routing | 53% | 54.2% | met | r17 |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 3.609 ns, clk_csi 2.415, clk_rx 2.672 | open | trunk report r17 |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 1.209 ns, clk_csi 0.404, clk_rx 0.763 | open | trunk report r17 |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.532 to 2.545 ns, pcs_tx_hold's 2.696 ns | open | trunk report r17 |
| Gate enable slack, 13 gates, both modes and corners | at least 0 | setup 4.001 ns, hold 0.497 ns at worst | met | trunk report r17 |
| Idle standard-cell power in blanking | at most 18% of full load | 24.7% (5.25 of 21.24 mW) | open | `make idle-power` r17 |
| Scan shift through every chain | every chain | 8 chains, 8,929 flops, exact lengths | met | `make scan-shift` r17 |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | met | `make four-state` r17 |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | met | `make sweep`, 27681fd |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | met | `make model`, 5ac5117 |

Two items are open. The first is the clock tree. Its deep local trees (the
control region's, seven buffer levels and a synthesis clock gate below its
drive buffer) end up to 1.1 ns later than the clock stage's estimate, so the
stage's balancing pads cannot even them out. The second is idle power,
because the ungated trunks and trees draw most of the blanking power. Runs
r15 and r16 found two faults in the use of the constraints, and both were
fixed before r17. The eco stage read the SDC before the routed parasitics
(r15), and the SDC's typical corner took the flow's PCS edge (r16).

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

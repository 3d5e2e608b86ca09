# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after routing: macros in blue, cell density in grey, clock gates in red](runs/r19_route.png)

*Run r19 (RTL 864b144, flow and constraints d9924b4), 2,376 x 1,584 um, from `make signoff` on a clean checkout (runs/r19_signoff.rst).*

**Status: not signed off.** Run r19 is `make signoff` of commit d9924b4
from a clean checkout with an empty build folder, which took 5,206 s (1 h
27 min). The sign-off command gave SIGNOFF FAIL for ctb: one clock pin's
slew at the typical corner is 197.4 ps against 150 ps, and the other 27
checks passed. Among the project's own checks idle power now passes at
16.8% of full load, and the trunk report fails. The clock stage's fix for the
slew is commit ad68bde. Its run r20 had no clock pin over the limit on the
routed database in the project's own timing session, but its eco stage
stalled at 12 routing violations and was stopped before sign-off
(runs/r20_route.rst). Every miss stands in `signoff/pending` or the table
below with its figure and cause. `make handoff` builds the views from the
database of r19. The RTL is frozen at commit 864b144 (specification,
section 9). Release 1.0 (commit bf9e866, run r17) is the last release that
passed the sign-off command.

## Targets and results

The figures below come from run r19 at commit d9924b4 unless the last column
names another run. Runs are recorded under `runs/`, and every open item
stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | met | bench `workload`, r19 |
| Express latency on an idle link | at most 6 cycles | 3 (also after the egress gate has closed) | met | bench `express`, `idle_express`, r19 |
| Bench runs, RTL | all pass | 12 of 12 runs, 17 of 17 items | met | signoff r19 |
| Bench on both netlists (gatesim) | all pass | 24 of 24 items | met | signoff r19 |
| Coverage | 90% of lines and branches | 100% of lines, 99.87% of branches | met | signoff r19 |
| Mutants caught, all and control logic | 85% and 70% | 93% (28 of 30) and 90% (18 of 20), survivors in W-10 | met | signoff r19 |
| Equivalence, structure | pass | pass | met | signoff r19 |
| Crossings | every crossing listed | pass | met | signoff r19 |
| Setup, func, slow corner | at least 0 | 0.189 ns | met | signoff r19 |
| Hold, func and shift, all corners | at least 0 | 0.020 ns at worst (func, fast) | met | signoff r19 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | met | signoff r19 |
| Clock slew | at most 150 ps at typical | 197.4 ps at one pin | open | signoff r19 |
| Antenna | no violation | pass | met | signoff r19 |
| Routing | no marker, open or short | pass | met | signoff r19 |
| Placement, grid, parasitics | clean | clean | met | signoff r19 |
| LVS | clean | clean | met | signoff r19 |
| DRC | clean | clean, 862 rules (density not checked) | met | signoff r19 |
| Static IR drop per rail | at most 3% | 0.13% (1.54 mV) | met | signoff r19 |
| Die area (outline frozen with the RTL) | at most 3,777,000 um2 | 3,762,396 um2, 3:2 within a site | met | floorplan check, r19 |
| Utilization after routing | 53% | 54.5% | met | r19 |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 3.354 ns, clk_csi 2.433, clk_rx 2.340 | open | trunk report r19 |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 0.950 ns, clk_csi 0.692, clk_rx 0.647 | open | trunk report r19 |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.589 to 2.606 ns, pcs_tx_hold's 2.625 ns | open | trunk report r19 |
| Gate enable slack, 13 gates, both modes and corners | at least 0 | setup 4.578 ns, hold 0.457 ns at worst | met | trunk report r19 |
| Idle standard-cell power in blanking | at most 18% of full load | 16.8% (3.62 of 21.63 mW) | met | `make idle-power` r19 |
| Scan shift through every chain | every chain | 8 chains, 8,929 flops, exact lengths | met | `make scan-shift` r19 |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | met | `make four-state` r19 |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | met | `make sweep`, RTL 864b144 |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | met | `make model`, 5ac5117 |

Three items are open. The first is one clock pin's slew in r19, fixed in
the clock stage since but not yet through sign-off. The second is the eco
stage's router, which stalled over bank 2 in r18 (tie nets, fixed) and at
12 violations of unknown place in r20. The third is the clock tree's latency and skew. Its
deep local trees (the queue and control regions') end up to 0.9 ns after the
clock stage's target, because the stage balances on a placement estimate that
sees each level of a local tree 50 to 100% faster than extraction does. Idle
power met its limit in r19 after the second idle-power change: the shaper's
gap steps load only ahead of a credit edge, the PPI data registers load only
with valid, and the always-on trees carry no pads inside. That last part
raised clk_csi's skew from 0.404 to 0.692 ns.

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

# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after routing: macros in blue, cell density in grey, clock gates in red](runs/r04_route.png)

*Routed run r04 at commit fc9ad39, 2,340 x 1,569 um.*

**Status: not signed off.** The full-size design has been routed, streamed
and run through the whole sign-off command in both modes (run r04): DRC,
LVS, IR drop, equivalence, crossings and the gate-level bench pass, and the
verdict is SIGNOFF FAIL on setup and hold around queue bank 3, slew, and
clock slew at the typical corner. The clock tree is 0.3 to 0.6 ns later than
its target, and idle power is 72.9% of full load against 18%. The RTL is
frozen at commit 7fee403 (plan, section 9).

## Targets and results

The figures below come from the runs named in the last column, on the commit
given there. Runs are recorded under `runs/`, and every open item stands in
`signoff/pending` with its figure and cause.

| Target | Limit | Measured | State | Run, commit |
|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | met | bench `workload`, 1b4b64a |
| Express latency on an idle link | at most 6 cycles | 3 | met | bench `express`, 1b4b64a |
| Bench runs, RTL and both netlists | all pass | 12 of 12; gatesim 24 of 24 items | met | bench 1b4b64a; signoff r04, fc9ad39 |
| Coverage | 90% of lines and branches | 100% lines, 99.9% branches | met | signoff `coverage`, 80549c0 |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | met | signoff `mutants`, 1b4b64a |
| Equivalence, RTL match, structure, crossings | pass | pass | met | signoff r04, fc9ad39 |
| Setup, slow corner, func | at least 0 | -0.289 ns (bank 3 read, 15 endpoints) | open | signoff r04, fc9ad39 |
| Hold, all corners, func and shift | at least 0 | -0.150 ns (pcs_tx_hold, slow); -0.075 ns (bank 3, fast) | open | signoff r04, fc9ad39 |
| Slew and capacitance | Liberty and SDC limits | 259 pins over the 1 ns slew limit (slow) | open | signoff r04, fc9ad39 |
| Clock slew at the typical corner | at most 150 ps | 274.8 ps, 45 pins | open | signoff r04, fc9ad39 |
| Placement, routing, antenna, grid | clean | clean, 0 router markers | met | signoff r04, fc9ad39 |
| DRC and LVS | clean | clean | met | signoff r04, fc9ad39 |
| Static IR drop per rail | at most 3% | 0.12% (1.49 mV) | met | signoff r04, fc9ad39 |
| Synthesized cells (planned 31,000) | at most 62,000 | 30,223 logic cells | met | signoff r04, fc9ad39 |
| Utilization after routing | 53% | 54.4% | met | r04, fc9ad39 |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 3.283 ns; clk_csi 2.132; clk_rx 1.741 | open | trunk report r04, fc9ad39 |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 0.738 ns; clk_csi 0.282; clk_rx 0.413 | open | trunk report r04, fc9ad39 |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.660 to 2.709 ns | open | trunk report r04, fc9ad39 |
| Gate enable slack, both modes and corners | at least 0 | setup 4.73 ns, hold 0.61 ns at worst | met | trunk report r04, fc9ad39 |
| Idle standard-cell power in blanking | at most 18% of full load | 72.9% (17.15 of 23.53 mW) | open | `make idle-power` r04, fc9ad39 |
| Scan shift through every chain | every chain | 8 chains, 8,748 flops, exact lengths | met | `make scan-shift` r04, b1f3001 |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | met | `make four-state`, b1f3001 |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | met | `make sweep`, 27681fd |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | met | `make model`, 5ac5117 |

What is open: the bank 3 read and hold misses and the slew violations of r04
were traced to a regional gate and its drive buffer that the legalizer set
350 um apart, capture registers far from their macro pins, and no repair on
routed lengths. Fixes for all three are in the flow, with an ECO stage on the
routed database, but the runs that carry them (r05, r06) had not finished
routing cleanly when this was written. Run r04 is on the RTL before the
freeze, which differs only in the load enables of the stream counters. The
clock latency and idle power need the design changes listed as W-8 and W-9
in `doc/design_review.rst`. `make signoff` has not yet been run from a clean
checkout in one piece; its stages were run one after another for r04.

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

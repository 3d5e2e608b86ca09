# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after routing: macros in blue, cell density in grey, clock gates in red](runs/r09_route.png)

*Routed run r09 (RTL frozen at 7fee403, flow at 6b45b53), 2,340 x 1,569 um.*

**Status: not signed off.** The full-size design is routed, repaired on
its extracted parasitics and streamed, and every check of the sign-off
command has been run on it in both modes (run r09; DRC in a run of its
own). Hold is met at all three corners and setup misses by 55 ps on two
paths. The clock tree is 0.3 to 1 ns later than its target, some nets miss
the slew limit, and idle power is far above its limit. The RTL is frozen
at commit 7fee403 (plan, section 9).

## Targets and results

The figures below come from the runs named in the last column. Runs are
recorded under `runs/`, and every open item stands in `signoff/pending`
with its figure and cause.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | met | bench `workload` on r09's RTL |
| Express latency on an idle link | at most 6 cycles | 3 | met | bench `express` on r09's RTL |
| Bench runs, RTL | all pass | 12 of 12 (17 of 17 items) | met | signoff r09 |
| Bench on both netlists (gatesim) | all pass | 24 of 24 items | met | signoff r09 |
| Coverage | 90% of lines and branches | 100% lines, 99.9% branches | met | signoff r09 |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | met | signoff r09 |
| Equivalence, structure, crossings | pass | pass | met | signoff r09 |
| RTL match of the final netlist | pass | pass | met | signoff r09 |
| Setup, func, slow corner | at least 0 | -0.055 ns, 2 of 18,276 endpoints | open | signoff r09 |
| Hold, func and shift, all corners | at least 0 | met, worst 0.040 ns (fast) | met | signoff r09 |
| Slew, capacitance, fanout | Liberty and SDC limits | 61 pins over the slew limit at slow | open | signoff r09 |
| Clock slew | at most 150 ps at typical | 320.2 ps, 45 of 8,755 pins | open | signoff r09 |
| Placement, grid, antenna, parasitics | clean | clean | met | signoff r09 |
| Routing | no marker, open or short | clean | met | signoff r09 |
| LVS | clean | clean | met | signoff r09 |
| DRC | clean | clean (76 minutes) | met | signoff r09 (own run) |
| Static IR drop per rail | at most 3% | 0.35% (4.24 mV) at 22.5 mW | met | signoff r09 |
| Synthesized cells (planned 31,000) | at most 62,000 | 30,254 logic cells | met | signoff r09 |
| Utilization after routing | 53% | 54.7% | met | r09 |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 3.665 ns; clk_csi 2.084; clk_rx 1.826 | open | trunk report r09 |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 1.103 ns; clk_csi 0.348; clk_rx 0.432 | open | trunk report r09 |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.890 to 2.987 ns | open | trunk report r09 |
| Gate enable slack, both modes and corners | at least 0 | setup 4.57 ns, hold 0.74 ns at worst | met | trunk report r09 |
| Idle standard-cell power in blanking | at most 18% of full load | 70.5% (15.57 of 22.08 mW) | open | `make idle-power` r09 |
| Scan shift through every chain | every chain | 8 chains, 8,748 flops, exact lengths | met | `make scan-shift` r09 |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | met | `make four-state`, b1f3001 |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | met | `make sweep`, 27681fd |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | met | `make model`, 5ac5117 |

What is open: the clock tree misses its insertion, skew and PCS window
targets. Its regional gates' drive buffers were moved away from the gates
by late legalizing (fixed in the clock stage, tried only there), and the
eco stage reroutes part of the trunk without its rule. Setup misses by 55
ps on the packetizer's stream select, and 61 nets miss the slew limit,
which the next eco round must take. Idle power needs the architecture change
listed as W-8 in `doc/design_review.rst`, which goes through the design
review first. Run r09's eco stage and finish were run by hand in their own
folder on r07's routed database, with the scripts of commit 6b45b53; `make
signoff` has not yet been run from a clean checkout in one piece.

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

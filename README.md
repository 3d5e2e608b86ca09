# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after routing: macros in blue, cell density in grey, clock gates in red](runs/r28_signoff.png)

*Run r28 (RTL 864b144, flow and constraints f403979), 2,376 x 1,584 um, from `make signoff` on a clean checkout (runs/r28_signoff.rst).*

**Status: release 1.2, signed off.** Run r28 is `make signoff` of commit
f403979 from a clean checkout with an empty build folder, which took
10,009 s (2 h 47 min). The sign-off command gave SIGNOFF PASS for ctb in both
modes, with all 28 checks passed, and the project's own checks passed: the
trunk report (every clock limit met), idle power (17.4% of full load), scan
shift and the four-state check. The views of the release are those that
`make handoff` built from r28's database. The commits after f403979 change
only documents and run records. The RTL is frozen at commit 864b144
(specification, section 9). Release 1.1 (commit af20bd3, run r22) passed
the sign-off command but missed the clock tree's limits, and release 1.0
(commit bf9e866, run r17) was the first release that passed the sign-off
command.

## Targets and results

The figures below come from run r28 at commit f403979 unless the last column
names another run. Runs are recorded under `runs/`, and every open item
stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | met | bench `workload`, r28 |
| Express latency on an idle link | at most 6 cycles | 3 (also after the egress gate has closed) | met | bench `express`, `idle_express`, r28 |
| Bench runs, RTL | all pass | 17 of 17 items | met | signoff r28 |
| Bench on both netlists (gatesim) | all pass | 24 of 24 items | met | signoff r28 |
| Coverage | 90% of lines and branches | 100% of lines, 99.87% of branches (r22); passed again on the same RTL and bench | met | signoff r22, r28 |
| Mutants caught, all and control logic | 85% and 70% | 93% (28 of 30) and 90% (18 of 20) in r22; r28 passed with the same survivors (0, 11, 94, 98), listed in W-10 | met | signoff r22, r28 |
| Equivalence, structure | pass | pass | met | signoff r28 |
| Crossings | every crossing listed | pass | met | signoff r28 |
| Setup, func, slow corner | at least 0 | 0.287 ns | met | signoff r28 |
| Hold, func and shift, all corners | at least 0 | 0.050 ns at worst (func, fast) | met | signoff r28 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | met | signoff r28 |
| Clock slew | at most 150 ps at typical | pass (22 of 22 clock items) | met | signoff r28 |
| Antenna | no violation | pass | met | signoff r28 |
| Routing | no marker, open or short | pass | met | signoff r28 |
| Placement, grid, parasitics | clean | clean | met | signoff r28 |
| LVS | clean | clean | met | signoff r28 |
| DRC | clean | clean (density not checked, SRAM macros as black boxes) | met | signoff r28 |
| Static IR drop per rail | at most 3% | pass | met | signoff r28 |
| Die area (outline frozen with the RTL) | at most 3,777,000 um2 | 3,762,396 um2 (2,375.52 x 1,583.82 um), 3:2 within a site | met | r28 |
| Utilization after routing | 53% | 54.7% | met | r28 |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 2.660 ns, clk_csi 2.028, clk_rx 2.578 | met | trunk report r28 |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 0.513 ns, clk_csi 0.461, clk_rx 0.425 | met | trunk report r28 |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.313 to 2.364 ns, pcs_tx_hold's 2.491 ns | met | trunk report r28 |
| Gate enable slack, 13 gates, both modes and corners | at least 0 | setup 4.462 ns, hold 0.462 ns at worst | met | trunk report r28 |
| Idle standard-cell power in blanking | at most 18% of full load | 17.4% (3.60 of 20.65 mW) | met | `make idle-power` r28 |
| Scan shift through every chain | every chain | 8 chains, 8,929 flops, exact lengths | met | `make scan-shift` r28 |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | met | `make four-state` r28 |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | met | `make sweep`, RTL 864b144 |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | met | `make model`, 5ac5117 |

The clock tree took seven attempts. The stage of release 1.1 balanced on a
placement estimate with Metal5's wire figures and OpenROAD's tree builder,
and its queue and control regions ended up to 0.9 ns after its target. The
stage of release 1.2 builds its own local trees, estimates clock nets with
extracted wire figures, splits each clock port's sinks into register and
gate taps, uses delay cells in long pad chains, and balances clk_csi and
clk_rx exactly. The eco stage then removes or adds a pad at the few clock
leaves that extraction leaves at a domain's ends. Runs r23 to r27 each
closed part of the trunk and missed a limit (runs/r23_signoff.rst to
runs/r27_signoff.rst, and the clock chapter of the specification, section
5).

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

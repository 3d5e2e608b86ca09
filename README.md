# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb after ECO 1: macros in blue, cell density in grey, clock gates in red, the ECO's cells in green](runs/r35_eco1.png)

*Release 1.4, 2,376 x 1,584 um: the ECO database of run r35 (commit 18d2037), which the release run r36 of a694d12 rebuilt byte for byte (runs/r35_eco1.rst, runs/r36_release.rst).*

**Status: release 1.4, signed off.** Release 1.4 is release 1.3 with ECO 1,
which adds the queue bits of STATUS (interface specification, section 4.2).
Run r36 is `make eco1` of commit a694d12 from a clean checkout with an
empty build folder and the lock in place, with the release bars. It took
5,952 s (1 h 39 min). It rebuilt release 1.3's database from the frozen
RTL and scripts, byte for byte that of run r35, built the ECO on it and
gave SIGNOFF PASS for ctb_eco1 with 31 checks passed, the frozen table, the
goals and the record check among them. The project's checks passed on the
ECO database. The views of release 1.4 are those that `make eco1-handoff`
builds, in `build/eco1/flow/handoff`.

**Release 1.3** (commit 3cae858, run r30) stays signed off. Run r30 is
`make signoff` from a clean checkout with the release bars. It gave SIGNOFF
PASS for ctb in both modes with all 30 checks and the project's checks
passed, and its stage databases are byte for byte those of release 1.2 (run
r28). The commits after 3cae858 change documents and run records and add
ECO 1, whose files no stage of the release reads, so that `make` rebuilds
release 1.3's database unchanged, and `make handoff` builds its views. Run
r35 rebuilt it on a new machine, and its sign-off gave r30's 19 recorded
figures to six digits. The RTL of release 1.3 is frozen at commit 864b144
(specification, section 9). Release 1.2 (commit f403979, run r28) was the
first signed-off release.

**ECO 1** is an all-layer ECO on release 1.3's routed database, since the
block holds no spare cells. Its RTL, model and bench changes are patches in
`eco/`, which make applies to a copy under `build/eco1/src`, synthesized
with the release's script. The ECO stage (`flow/ctb/eco1.tcl`) builds the
new status_queue unit's 171 cells from its own synthesis, finds its sources
and targets in the database by register name, places the cells on freed
fill sites without moving a start cell, and routes only the touched nets
with the trunk held as routed. Its sign-off configuration,
`signoff/ctb_eco1.toml`, has the same limits, a frozen table against
release 1.3 (ports, pins, pin order, outline, placement and clock tree) and
goals of at most 465 added cells, no moved cell and at most 600 rerouted
nets. Its trials and first sign-offs are in `runs/r31_eco1.rst` to
`runs/r35_eco1.rst`.

## Targets and results

The figures of release 1.4 come from run r36 and those of release 1.3 from
run r30, each from the sign-off command's report or the project's checks in
the same run. Runs are recorded under `runs/`, and `signoff/pending` lists
no open item.

| Target | Limit | Release 1.3 (r30) | Release 1.4 (r36) | State | Source |
|---|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | 1,538 | met | bench `workload` |
| Express latency on an idle link | at most 6 cycles | 3 (also after the egress gate has closed) | 3 | met | bench `express`, `idle_express` |
| Bench runs, RTL | all pass | 17 of 17 items | 17 of 17 items, with the STATUS queue bits | met | sign-off `bench` |
| Bench on both netlists | all pass | 24 of 24 items | 24 of 24 items | met | sign-off `gatesim` |
| Coverage | 90% of lines and branches | 100% of lines (1,901), 99.87% of branches (771 of 772) | 100% of lines (1,900), 99.87% of branches (769 of 770) | met | sign-off `coverage` |
| Mutants caught, all and control logic | 85% and 70% | 93.3% (28 of 30) and 90% (18 of 20); survivors 0, 11, 94 and 98 are listed in W-10 | the same, with the same survivors | met | sign-off `mutants` |
| Cells against the planned 31,000 | sign-off's bar, 1.5 times the planned count | 34,363 synthesized, 32,290 logic (1.04 times 31,000), 50,601 placed | 34,474 synthesized, 32,456 logic, 50,930 placed | met | sign-off `size`, `placement` |
| ECO 1: cells added, cells moved, nets routed again | at most 465, 0 and 600 | - | 322, 0 and 564 | met | sign-off `goals` |
| ECO 1: ports, pins, pin order, outline, placement and clock tree of release 1.3 | unchanged | - | 0 changes each | met | sign-off `frozen` |
| Equivalence, structure | pass | pass | pass | met | sign-off |
| Crossings | every crossing listed | pass | pass | met | sign-off |
| Setup, func, slow corner | at least 0 | 0.287 ns | 0.195 ns (both on the status read) | met | sign-off `slack` |
| Hold, func | at least 0 | 0.176 ns slow, 0.103 ns typical, 0.050 ns fast | 0.176, 0.103 and 0.051 ns | met | sign-off `slack` |
| Hold, shift | at least 0 | 0.205 ns slow, 0.125 ns typical, 0.067 ns fast | 0.205, 0.125 and 0.067 ns | met | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | met | sign-off `electrical` |
| Clock slew at the registers, typical | at most 150 ps | 64.5 ps | 64.5 ps | met | sign-off `clocks` |
| Antenna | no violation | none | none | met | sign-off `antenna` |
| Routing | no marker, open or short | none | none | met | sign-off `routing` |
| Placement, grid, parasitics | clean | clean | clean | met | sign-off |
| LVS | clean | clean | clean | met | sign-off `lvs` |
| DRC | clean | clean, 590 rules (the kit's extra rules were left out) | clean, 862 rules | met | sign-off `drc`; density not checked and the SRAM macros black boxes in both |
| Static IR drop per rail | at most 3% | VDD 0.374% (4.48 mV), VSS 0.113% (1.35 mV) | VDD 0.372% (4.46 mV), VSS 0.113% (1.35 mV) | met | sign-off `ir` |
| Power at full load, typical | none | 21.09 mW (10.32 mW clock network, 0.61 mW macros) | 21.09 mW (10.33 mW clock network, 0.61 mW macros) | | sign-off `power` |
| Die area (outline frozen with the RTL) | at most 3,777,000 um2 | 3,762,396 um2 (2,375.52 x 1,583.82 um), 3:2 within a site | the same | met | sign-off `placement` |
| Utilization after routing | 53% | 54.7% | 54.8% | met | sign-off `placement` |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 2.660 ns, clk_csi 2.028, clk_rx 2.578 | the same | met | trunk report |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 0.513 ns, clk_csi 0.461, clk_rx 0.425 | clk_mac 0.513 ns, clk_csi 0.459, clk_rx 0.422 | met | trunk report |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.313 to 2.364 ns, pcs_tx_hold's 2.491 ns | 2.314 to 2.365 ns, pcs_tx_hold's 2.492 ns | met | trunk report |
| Gate enable slack, 13 gates, both modes and corners | at least 0 | setup 4.462 ns, hold 0.462 ns at worst | the same | met | trunk report |
| Idle standard-cell power in blanking | at most 18% of full load | 17.4% (3.60 of 20.65 mW) | 17.4% (3.60 of 20.65 mW), STATUS read in the window included | met | `make idle-power` |
| Scan shift through every chain | every chain | 8 chains, 8,929 flops, exact lengths | the same chains (ECO 1 adds no flip-flop) | met | `make scan-shift` |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | pass, 400 cycles | met | `make four-state` |
| Liberty views against the routed database | no arc optimistic, at most 0.05 ns pessimistic | every arc 0.002 ns pessimistic, three corners | the same | met | `make liberty-check` |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7, 8 | not run on the patched copy | met for 1.3 | `make sweep`, RTL 864b144 (not part of r30) |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8.7 million in 149 s | not run again; the patch only brings the merge sequencer's state out to the status unit | met for 1.3 | `make model`, 5ac5117 (not part of r30) |

The three cell counts differ in what they hold: the synthesized count is
every cell of the synthesis netlist, the logic count leaves out its buffers
and tie cells, and the placed count is every cell of the routed database but
fill, so it adds the clock trees, the timing, hold and port buffers, the
antenna diodes and the tie cells that the logic count leaves out. The
sign-off limits give 62,000 as the planned count, twice the specification's
31,000, so the command's bar is 93,000 cells. Against 31,000 the bar would
be 46,500, which the 32,290 logic cells also meet.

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
`doc/design_review.rst`. Chip integration's notes, with the hand-off views,
budgets, power and open items, are in `doc/integration.rst`. Run records
are under `runs/`.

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
| `make checks`, `make checks-cases` | The project's own checks, and each on its bad input (the Liberty view check's case, `make checks-view-cases`, needs the hand-off views) |
| `make signoff` | Every stage to GDS, the full sign-off run with the release bars and the project's checks, then `make eco1` (hours) |
| `make eco1` | ECO 1 on the release's database: the patched copy and its synthesis, the ECO stage, its hand-off views, its sign-off with the release bars and the project's checks on its database |
| `make eco1-flow`, `make eco1-handoff`, `make eco1-checks` | The ECO stage alone, the hand-off views of the ECO's database (in `build/eco1/flow/handoff`), and the project's checks on it |

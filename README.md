# Cadair-CTB

Cadair-CTB is the TSN camera transmit bridge of an automotive Ethernet camera
serializer. It takes pixel lines from a two-lane CSI-2 receiver, wraps each
line in an IEEE 1722 or RFC 4175 frame with a sequence number and a gPTP
presentation time, queues the frames per stream, shapes them with an IEEE
802.1Qav credit-based shaper per stream, merges express frames from the
control processor by IEEE 802.3br frame preemption, and drives the
1000BASE-T1 PCS one byte per 125 MHz clock. It is one flat block, `ctb`, in
IHP SG13G2, with eight SRAM macros and a gated clk_mac trunk.

![ctb release 1.6: macros in blue, cell density in grey, clock gates in red, antenna diodes of the route and eco stages in green](runs/r42_signoff.png)

*Release 1.6, 2,376 x 1,584 um: the routed database of run r42 (commit ac7578d, runs/r42_signoff.rst).*

**Status: release 1.6, signed off, with one item open on a tool limit.**
Release 1.6 is release 1.5's RTL in a new layout whose antenna diodes
protect the SRAM macros' nets. Release 1.5's GDS, rebuilt from commit
6400420, broke the antenna rules on 11 gates that sign-off's antenna check
does not see (run r39): gates inside the SRAMs up to a ratio of 257.0 on
Metal3 against 200, and one clock pad's input at 200.1. The route stage now
places a diode beside every macro input and every gate that a macro drives,
and the eco stage a diode beside every gate pin at 90% of a ratio limit or
more. Run r42 built the database with `make handoff` and recorded its
sign-off figures (`signoff run signoff/ctb.toml -j 8 --record`, SIGNOFF PASS
with 29 checks, and the project's checks passed, the antenna check on the
GDS among them). Run r43 is `make signoff` of commit aa9a784 on that
database, in the project's folder, with the release bars: SIGNOFF PASS for
ctb in both modes with 30 checks passed, the record check among them (21 of
21 figures), and every project check passed, in 27 minutes. Make found
every stage up to date by its content stamp, so r43 did not rebuild the
database from a clean checkout.

Sign-off's antenna check runs check_antennas, which knows an SRAM only from
its LEF and misses the wire and gates inside it. `make gds-antenna` runs the
kit's antenna deck on the GDS in its place, edited so that a diode or
driver counts only from the metal that joins it, and `signoff/pending`
keeps this as a row whose reason starts with 'tool:'.

Releases 1.5 (commit 512caf6, run r38), 1.4 (commit b8929e5, run r36) and
1.3 (commit 3cae858, run r30) were signed off by sign-off, but their GDS
was not checked for antennas inside the macros. ECO 1's patches and scripts
(`eco/`, `flow/ctb/eco1.tcl`, `flow/ctb/eco1_unit.tcl`,
`flow/lib/unit_cells.py` and `signoff/ctb_eco1.toml`) stay in the tree
outside the build and CI. They run at commit b8929e5, where `make eco1`
builds release 1.4. The locked limits also hold
`signoff/ctb_eco2.limits.toml`, which no configuration includes.

## Targets and results

The figures of release 1.6 come from run r43, the release run, and from run
r42, whose database it signed off, each from the sign-off command's report
or the project's checks. Those of release 1.5 come from runs r38 and r37,
and its antenna figure on the GDS from run r39. Runs are recorded under
`runs/`, and `signoff/pending` lists one open item, the tool row of the
antenna check on the GDS.

| Target | Limit | Release 1.5 (r38) | Release 1.6 (r43) | State | Source |
|---|---|---|---|---|---|
| Frame spacing, 1,518-byte frames backlogged | at most 1,538 cycles | 1,538 | 1,538 | met | bench `workload` |
| Express latency on an idle link | at most 6 cycles | 3, and at most 6 after an underrun | the same RTL | met | bench `express`, `idle_express`, `express_recover` |
| A line's settings and template from one configuration frame | every frame | every frame, with 192 configuration frames at offsets of 0 to 95 cycles | the same RTL | met | bench `settings_frame` |
| A line's format and header length from its header | every frame, at most 1,522 bytes | every frame | the same RTL | met | bench `settings_map` |
| Bench runs, RTL | all pass | 17 of 17 items (12 runs) | 17 of 17 items | met | sign-off `bench` |
| Bench on both netlists | all pass | 24 of 24 items | 24 of 24 items | met | sign-off `gatesim` |
| Coverage | 90% of lines and branches | 100% of lines (1,906), 99.87% of branches (767 of 768) | the same | met | sign-off `coverage` |
| Mutants caught, all and control logic | 85% and 70% | 93.3% (28 of 30) and 90% (18 of 20); survivors 0, 11, 95 and 99 are those of W-10 | the same, with the same survivors | met | sign-off `mutants` |
| Cells against the planned 31,000 | sign-off's bar, 1.5 times the planned count | 34,805 synthesized, 32,775 logic, 51,148 placed | 34,805 synthesized, 32,775 logic, 53,830 placed | met | sign-off `size`, `placement` |
| Equivalence, structure | pass | pass | pass | met | sign-off |
| Crossings | every crossing listed | pass | pass | met | sign-off |
| Setup, func, slow corner | at least 0 | 0.194 ns (exp_tvalid to a clock gate enable) | 0.235 ns (packetizer pairs to its output entry) | met | sign-off `slack` |
| Hold, func | at least 0 | 0.195 ns slow, 0.119 ns typical, 0.053 ns fast | 0.138 ns slow, 0.102 ns typical, 0.065 ns fast | met | sign-off `slack` |
| Hold, shift | at least 0 | 0.195 ns slow, 0.128 ns typical, 0.066 ns fast | 0.206 ns slow, 0.122 ns typical, 0.065 ns fast | met | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | met | sign-off `electrical` |
| Clock slew at the registers, typical | at most 150 ps | 61.8 ps | 62 ps | met | sign-off `clocks` |
| Antenna, check_antennas on the routed wires | no violation | none | none | met | sign-off `antenna` |
| Antenna on the GDS, the SRAMs' own wire and gates included | no gate at or over a ratio of 200 (metal) or 20 (via) | 11 gates over (r39): 257.0 on Metal3 in bank 0, 221.2 on Metal5 in bank 3, 203.5 on Metal2 in the template, 200.1 on Metal5 at clock_pad_134 | none | met | `make gds-antenna`, in place of sign-off (tool row) |
| Routing | no marker, open or short | none | none | met | sign-off `routing` |
| Placement, grid, parasitics | clean | clean | clean | met | sign-off |
| LVS | clean | clean | clean | met | sign-off `lvs` |
| DRC | clean | clean, 590 rules | clean, 590 rules (862 in r42, on the same GDS) | met | sign-off `drc`; density not checked and the SRAM macros black boxes |
| Static IR drop per rail | at most 3% | VDD 0.085% (1.02 mV), VSS 0.082% (0.98 mV) | VDD 0.085% (1.02 mV), VSS 0.082% (0.98 mV) | met | sign-off `ir` |
| Power at full load, typical | none | 20.15 mW (9.33 mW clock network, 0.61 mW macros) | 20.20 mW (9.37 mW clock network, 0.61 mW macros) | | sign-off `power` |
| Die area (outline frozen with the RTL) | at most 3,777,000 um2 | 3,762,396 um2 (2,375.52 x 1,583.82 um), 3:2 within a site | the same | met | sign-off `placement` |
| Utilization after routing | 53% | 54.9% (flow report) | 55.4% | met | sign-off `placement` |
| Clock insertion, each domain (slow) | at most 2.7 ns | clk_mac 2.641 ns, clk_csi 1.976, clk_rx 2.559 | clk_mac 2.665 ns, clk_csi 1.973, clk_rx 2.546 | met | trunk report |
| Clock skew, each domain (slow) | at most 0.6 ns | clk_mac 0.523 ns, clk_csi 0.440, clk_rx 0.549 | clk_mac 0.542 ns, clk_csi 0.501, clk_rx 0.505 | met | trunk report |
| PCS port flip-flops after the pin (slow) | 2.2 to 2.6 ns | 2.257 to 2.259 ns, pcs_tx_hold's 2.257 ns | 2.267 to 2.268 ns, pcs_tx_hold's 2.253 ns | met | trunk report |
| Gate enable slack, 13 gates, both modes and corners | at least 0 | setup 4.321 ns, hold 0.407 ns at worst | setup 4.229 ns, hold 0.377 ns at worst | met | trunk report |
| Idle standard-cell power in blanking | at most 18% of full load | 17.5% (3.44 of 19.71 mW) | 17.6% (3.47 of 19.75 mW) | met | `make idle-power` |
| Scan shift through every chain | every chain | 8 chains, 9,034 flops, exact lengths | 8 chains, 9,034 flops, exact lengths | met | `make scan-shift` |
| Four-state reset simulation | no unknown control output | pass, 400 cycles | pass, 400 cycles | met | `make four-state` |
| Liberty views against the routed database | no arc optimistic, at most 0.05 ns pessimistic | every arc within 0 to 0.050 ns, three corners | every arc 0.002 ns pessimistic, three corners | met | `make liberty-check` |
| Queue regions at 4 to 8 streams | every region filled intact | pass at 4, 5, 6, 7 and 8 on release 1.5's RTL | the same RTL | met | `make sweep` (not part of r43) |
| Murphi models of the merge | no error, under 5 minutes | link 109,440 states, pipeline 8,357,658 in 96 s, on the skip of release 1.5 | the same RTL | met | `make model`, commit e526450 (not part of r43) |

The three cell counts differ in what they hold: the synthesized count is
every cell of the synthesis netlist, the logic count leaves out its buffers
and tie cells, and the placed count is every cell of the routed database but
fill, so it adds the clock trees, the timing, hold and port buffers, the
antenna diodes and the tie cells that the logic count leaves out. The
sign-off limits give 62,000 as the planned count, twice the specification's
31,000, so the command's bar is 93,000 cells. Against 31,000 the bar would
be 46,500, which the 32,775 logic cells also meet.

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
off. Where sign-off cannot see a fault, the project's own check stands in
and `signoff/pending` says so: the antenna check on the GDS (`make
gds-antenna`) runs the kit's KLayout antenna deck, edited at run time. The
Murphi models need Debian's `rumur` package.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants and coverage, the four-state check, the checks' bad inputs, the flow through placement, the early constraint check and the floorplan check |
| `make bench` | The top-level testbench under `signoff` |
| `make place` | Synthesis, floorplan, power grid and placement |
| `make model` | The Murphi models of the preemption merge (outside CI) |
| `make sweep` | The queue simulation at 4 to 8 streams (outside CI) |
| `make cts`, `make route`, `make eco`, `make finish`, `make handoff` | Clock tree, routing, timing repair on the routed database, fill and GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make checks`, `make checks-cases` | The project's own checks (the antenna check on the GDS takes about 11 minutes), and each on its bad input (the Liberty view check's case, `make checks-view-cases`, needs the hand-off views) |
| `make signoff` | Every stage to GDS and the hand-off views, then the full sign-off run with the release bars beside the project's checks (hours) |

#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py : shift a pattern through every ctb scan chain
# =============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

TESTBENCH = Path("tests/scan_shift/scan_shift_tb.sv")
FLOP_MODELS = Path("tests/scan_shift/scan_flops.v")
TIMEOUT_S = 3600
COMPARED_BITS = 64
REPORT_LIMIT = 5

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Inputs
# =============================================================================
# The flow's chain report has one row per element in shift order: chain,
# position, kind (flop or lockup), cell, clock, instance and the clock branch.
# Chain N runs from scan_in[N] to scan_out[N]. A lockup latch passes its data
# in the low phase of the clock and adds no shift cycle.
REPORT_HEADER = ["chain", "position", "kind", "cell", "clock", "instance", "branch"]


def read_chains(path):
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != REPORT_HEADER:
        fail(f"{path} does not start with the columns {' '.join(REPORT_HEADER)}")
    chains = {}
    for fields in lines[1:]:
        if len(fields) != len(REPORT_HEADER) or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[2] not in ("flop", "lockup"):
            fail(f"{path}: unparsed line: {' '.join(fields)}")
        index, position = int(fields[0]), int(fields[1])
        chain = chains.setdefault(index, {"index": index, "elements": 0, "length": 0, "clocks": set(), "flops": []})
        if position != chain["elements"]:
            fail(f"{path}: chain {index} jumps from position {chain['elements'] - 1} to {position}")
        chain["elements"] += 1
        if fields[2] == "flop":
            chain["length"] += 1
            chain["clocks"].add(fields[4])
            chain["flops"].append(fields[5])
    if not chains:
        fail(f"{path} lists no scan chain")
    empty = [str(index) for index, chain in chains.items() if not chain["length"]]
    if empty:
        fail(f"{path}: chains {', '.join(empty)} hold no flop")
    return [chains[index] for index in sorted(chains)]


def top_module(netlist, top):
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", netlist.read_text(), re.S)
    if not module:
        fail(f"{netlist} has no module {top}")
    return module.group(1)


def scan_width(netlist, module, top):
    widths = {}
    for port in ("scan_in", "scan_out"):
        found = re.search(rf"\b(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s+)?{port}\s*[;,)]", module)
        if not found:
            fail(f"{netlist}: {top} has no port {port}")
        widths[port] = int(found.group(1)) + 1 if found.group(1) else 1
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{netlist}: scan_in and scan_out differ in width")
    return widths["scan_in"]


# Escaped names lose their backslash, as the chain report writes them
def scan_flops(module):
    return {name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", module, re.M)}


# =============================================================================
# Run
# =============================================================================
def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIMEOUT_S} s")
    log.write_text(result.stdout)
    return result


def simulate(arguments, width, cycles, pattern):
    out = arguments.out
    (out / "pattern.hex").write_text("".join(f"{word:0{(width + 3) // 4}x}\n" for word in pattern))

    libraries = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = libraries / "sg13g2_stdcell" / "verilog"
    srams = libraries / "sg13g2_sram" / "verilog"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", arguments.netlist.read_text(), re.M)))
    models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    models += [srams / f"{macro}.v" for macro in macros] + [srams / name for name in SRAM_MODELS]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        fail("missing models: " + ", ".join(missing))

    # The run-time copy of the cell models leaves out the scan flops that
    # FLOP_MODELS replaces, since Icarus loads a library file whole
    replaced = re.findall(r"^module\s+(\w+)", FLOP_MODELS.read_text(), re.M)
    kept = re.sub(r"^module\s+(" + "|".join(replaced) + r")\b.*?^endmodule\b", "",
                  models[1].read_text(), flags=re.M | re.S)
    if len(re.findall(r"^module\s+", kept, re.M)) != len(re.findall(r"^module\s+", models[1].read_text(), re.M)) - len(replaced):
        fail("the cell models do not hold each replaced scan flop once")
    models[1] = out / "cells.v"
    models[1].write_text(kept)
    image = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DSCAN_TOP={arguments.top}",
               f"-DSCAN_WIDTH={width}", "-s", "scan_shift_tb", "-o", str(image),
               str(TESTBENCH), str(FLOP_MODELS), str(arguments.netlist)]
    for model in models:
        command += ["-l", str(model)]
    compiled = run(command, out / "compile.log")

    # The cell models give one "sorry" per ifnone timing path, which Icarus
    # skips and a zero-delay run never needs.
    if compiled.returncode != 0 or not image.is_file():
        messages = [line for line in compiled.stdout.splitlines() if "sorry: ifnone" not in line]
        print("\n".join(messages[-40:]))
        fail(f"iverilog stopped with code {compiled.returncode}")

    simulated = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+pattern={out / 'pattern.hex'}"],
                    out / "shift.log")
    if simulated.returncode != 0:
        print("\n".join(simulated.stdout.splitlines()[-20:]))
        fail(f"vvp stopped with code {simulated.returncode}")

    samples = []
    finished = False
    for line in simulated.stdout.splitlines():
        sample = re.fullmatch(r"SCAN_SHIFT (\d+) ([01xzXZ]+)", line)
        if sample:
            if int(sample.group(1)) != len(samples) or len(sample.group(2)) != width:
                fail(f"sample out of order: {line}")
            samples.append(sample.group(2)[::-1].lower())
        elif re.fullmatch(rf"SCAN_SHIFT done {cycles}", line):
            finished = True
        elif line.startswith("SCAN_SHIFT"):
            fail(f"unparsed line: {line}")
    if not finished or len(samples) != cycles:
        fail(f"the run ended after {len(samples)} of {cycles} cycles")
    return samples


# A bit taken by scan_in before edge j must be at scan_out before edge j + L
def measured_length(sent, seen, longest):
    for delay in range(1, longest + 1):
        if all(seen[cycle] == str(sent[cycle - delay]) for cycle in range(delay, len(seen))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every ctb chain in Icarus.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="the flow's scan_chains.rpt")
    parser.add_argument("--top", default="ctb")
    parser.add_argument("--out", type=Path, default=Path("build/checks/scan_shift"))
    arguments = parser.parse_args()

    for path, what in ((arguments.netlist, "scan netlist"), (arguments.chains, "scan chain report"),
                       (TESTBENCH, "testbench")):
        if not path.is_file():
            fail(f"the {what} {path} is missing")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    arguments.out.mkdir(parents=True, exist_ok=True)

    chains = read_chains(arguments.chains)
    module = top_module(arguments.netlist, arguments.top)
    width = scan_width(arguments.netlist, module, arguments.top)
    unused = sorted(set(range(width)) - {chain["index"] for chain in chains})
    beyond = [str(chain["index"]) for chain in chains if chain["index"] >= width]
    if beyond:
        fail(f"chains {', '.join(beyond)} have no scan port of their index")

    # Random bits, so that a chain one flop off never matches by chance
    longest = max(chain["length"] for chain in chains)
    cycles = longest + COMPARED_BITS
    generator = random.Random(1)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    samples = simulate(arguments, width, cycles, pattern)

    faults = []
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        sent = [(word >> index) & 1 for word in pattern]
        seen = [sample[index] for sample in samples]
        found = measured_length(sent, seen, cycles - COMPARED_BITS // 2)
        verdict = "pass" if found == length else "FAIL"
        clock = ",".join(sorted(chain["clocks"]))
        arrival = f"arrives after {found}" if found else "never arrives"
        print(f"chain {index:<3d} {clock:<8s} {length:6d} flops, pattern {arrival:<18s} {verdict}")
        if found != length:
            wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != str(sent[cycle - length])]
            first = ", ".join(f"edge {cycle} gave {seen[cycle]}" for cycle in wrong[:REPORT_LIMIT])
            faults.append(f"chain {index}: report gives {length} flops, pattern {arrival} ({first})")
    for index in unused:
        faults.append(f"scan_out[{index}] has no chain in the report")

    # A scan flop left off every chain is never tested
    listed = {flop for chain in chains for flop in chain["flops"]}
    present = scan_flops(module)
    for names, where in ((sorted(present - listed), "on no chain of the report"),
                         (sorted(listed - present), "in the report but not a scan flop of the netlist")):
        if names:
            faults.append(f"{len(names)} flops {where}: {', '.join(names[:REPORT_LIMIT])}")

    if faults:
        for fault in faults:
            print(fault)
        fail(f"{len(faults)} faults in the chains")
    print(f"scan-shift: PASS {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"{cycles} shift cycles")


if __name__ == "__main__":
    main()

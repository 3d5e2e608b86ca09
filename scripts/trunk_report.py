#!/usr/bin/env python3
# =============================================================================
# trunk_report.py : clock trunk report of the routed ctb
# =============================================================================

import argparse
import math
import os
import subprocess
import sys
from pathlib import Path

MODES = {"func": "constraints/ctb_func.sdc", "shift": "constraints/ctb_shift.sdc"}
CORNERS = ("slow", "fast")
TIMEOUT_S = 3600
THREADS = 4

REGIONS = {
    "packetizer":        "clk_mac",
    "bank_0":            "clk_mac",
    "bank_1":            "clk_mac",
    "bank_2":            "clk_mac",
    "bank_3":            "clk_mac",
    "egress":            "clk_mac",
    "clk_mac always-on": "clk_mac",
    "unpacker":          "clk_csi",
    "clk_csi always-on": "clk_csi",
    "clk_rx always-on":  "clk_rx",
}
GATES = ("packetizer", "bank_0", "bank_1", "bank_2", "bank_3", "egress", "unpacker")
PCS_PORTS = [f"pcs_txd[{bit}]" for bit in range(8)] + ["pcs_tx_en", "pcs_tx_er", "pcs_tx_hold"]

# Specification limits, at the slow corner
INSERTION_MAX_NS = 2.7
SKEW_MAX_NS      = 0.6
PCS_WINDOW_NS    = (2.2, 2.6)
ENABLE_SLACK_NS  = 0.0


def fail(message):
    print(f"trunk-report: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Measure
# =============================================================================
def measure(arguments):
    if not arguments.odb.is_file():
        fail(f"the routed database {arguments.odb} is missing")
    arguments.out.mkdir(parents=True, exist_ok=True)
    if "{corner}" not in arguments.spef:
        fail(f"the SPEF path {arguments.spef} names no corner")
    rows = []
    for mode, sdc in MODES.items():
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            spef = Path(arguments.spef.replace("{corner}", corner))
            if not spef.is_file():
                fail(f"the {corner} SPEF {spef} is missing")
            table = arguments.out / f"{scene}.tsv"
            table.unlink(missing_ok=True)
            environment = dict(os.environ, TRUNK_MODE=mode, TRUNK_CORNER=corner, TRUNK_SDC=sdc,
                               TRUNK_SPEF=str(spef), TRUNK_OUT=str(table),
                               TRUNK_ODB=str(arguments.odb))
            command = ["openroad", "-exit", "-no_init", "-threads", str(THREADS), "scripts/trunk_report.tcl"]
            try:
                result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
            except FileNotFoundError:
                fail("openroad is not installed")
            except subprocess.TimeoutExpired:
                fail(f"{scene}: openroad ran past {TIMEOUT_S} s")
            (arguments.out / f"{scene}.log").write_text(result.stdout)
            if result.returncode != 0 or not table.is_file():
                print("\n".join(result.stdout.splitlines()[-20:]))
                fail(f"{scene}: openroad stopped with code {result.returncode}")
            rows += read_rows(table)
    measured = arguments.out / "trunk_report.tsv"
    measured.write_text("".join("\t".join(row) + "\n" for row in rows))
    return rows


def read_rows(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return [line.split("\t") for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")]


# =============================================================================
# Judge
# =============================================================================
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text} is not a number")
    if not math.isfinite(value) or abs(value) > 1e6:
        fail(f"{where}: {text} is not a timed value")
    return value


def judge(rows):
    regions, domains, pcs, gates = {}, {}, {}, {}
    ended = set()
    annotated = set()
    faults = []
    for row in rows:
        kind = row[0]
        where = " ".join(row[:4])
        if kind == "end" and len(row) == 3:
            ended.add((row[1], row[2]))
        elif kind == "region" and len(row) == 10:
            _, mode, corner, region, clock, count, *figures = row
            if region not in REGIONS:
                faults.append(f"{mode} {corner}: {count} sinks of {clock} in no known region ({region})")
                continue
            regions[(mode, corner, region)] = (clock, int(count), *[number(value, where) for value in figures])
        elif kind == "domain" and len(row) == 9:
            _, mode, corner, clock, count, *figures = row
            domains[(mode, corner, clock)] = (int(count), *[number(value, where) for value in figures])
        elif kind == "pcs" and len(row) in (5, 6):
            _, mode, corner, port, register, *time = row
            entry = pcs.setdefault((mode, corner, port), [])
            if register != "none":
                entry.append((register, number(time[0], where) if time else math.nan))
        elif kind == "gate" and len(row) == 7:
            _, mode, corner, gate, instance, setup, hold = row
            gates[(mode, corner, gate)] = (instance, number(setup, where), number(hold, where))
        elif kind == "parasitics" and len(row) == 5:
            if row[3] != "0" or row[4] != "0":
                faults.append(f"{row[1]} {row[2]}: {row[3]} drivers with loads have no parasitics "
                              f"and {row[4]} have only some, so the SPEF does not fit the database")
            annotated.add((row[1], row[2]))
        elif kind == "unclocked" and len(row) == 5:
            faults.append(f"{row[1]} {row[2]}: sink {row[3]} ({row[4]}) has no clock arrival")
        else:
            fail(f"unparsed row: {' '.join(row)}")

    # Every scene and every section present
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in ended:
                faults.append(f"{mode} {corner}: the scene did not finish")
                continue
            if (mode, corner) not in annotated:
                faults.append(f"{mode} {corner}: no count of drivers without parasitics")
            for region, clock in REGIONS.items():
                if (mode, corner, region) not in regions:
                    faults.append(f"{mode} {corner}: region {region} has no sink")
                elif regions[(mode, corner, region)][0] != clock:
                    faults.append(f"{mode} {corner}: region {region} is clocked by {regions[(mode, corner, region)][0]}")
            for clock in sorted(set(REGIONS.values())):
                if (mode, corner, clock) not in domains:
                    faults.append(f"{mode} {corner}: domain {clock} has no sink")
            for gate in GATES:
                if (mode, corner, gate) not in gates:
                    faults.append(f"{mode} {corner}: gate {gate} is missing")

    # Tree at the slow corner
    for (mode, corner, clock), (count, low, high, mean, skew) in sorted(domains.items()):
        if corner != "slow":
            continue
        if high > INSERTION_MAX_NS:
            faults.append(f"{mode} {corner}: {clock} insertion {high:.3f} ns, limit {INSERTION_MAX_NS}")
        if skew > SKEW_MAX_NS:
            faults.append(f"{mode} {corner}: {clock} skew {skew:.3f} ns, limit {SKEW_MAX_NS}")

    # PCS port flops, functional mode at the slow corner
    for port in PCS_PORTS:
        found = pcs.get(("func", "slow", port), [])
        if len(found) != 1:
            faults.append(f"func slow: {port} has {len(found)} port flops, one expected")
            continue
        register, time = found[0]
        if not PCS_WINDOW_NS[0] <= time <= PCS_WINDOW_NS[1]:
            faults.append(f"func slow: {port} flop {register} at {time:.3f} ns, window "
                          f"{PCS_WINDOW_NS[0]} to {PCS_WINDOW_NS[1]}")

    # Gate enables in both modes at both corners
    for (mode, corner, gate), (instance, setup, hold) in sorted(gates.items()):
        if setup < ENABLE_SLACK_NS:
            faults.append(f"{mode} {corner}: {gate} enable setup slack {setup:.3f} ns")
        if hold < ENABLE_SLACK_NS:
            faults.append(f"{mode} {corner}: {gate} enable hold slack {hold:.3f} ns")

    return regions, domains, pcs, gates, faults


# =============================================================================
# Table
# =============================================================================
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule, ""]


def write_table(path, source, regions, domains, pcs, gates, faults):
    text = ["Clock trunk report", "==================", "",
            f"Measured by scripts/trunk_report.py on {source}. Latencies are the mean of the early and",
            "late arrival at each sink, in ns. The limits of insertion, skew and port flops apply at the",
            "slow corner, and enable slack must not be negative in any mode or corner.", ""]

    text += ["1. Insertion delay and skew", "---------------------------", "",
             "The table below gives every region and domain in each mode and corner.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for region in REGIONS:
                if (mode, corner, region) in regions:
                    clock, count, low, high, mean, skew = regions[(mode, corner, region)]
                    rows.append([mode, corner, region, clock, count, f"{low:.3f}", f"{high:.3f}",
                                 f"{mean:.3f}", f"{skew:.3f}"])
            for clock in ("clk_mac", "clk_csi", "clk_rx"):
                if (mode, corner, clock) in domains:
                    count, low, high, mean, skew = domains[(mode, corner, clock)]
                    rows.append([mode, corner, f"all of {clock}", clock, count, f"{low:.3f}", f"{high:.3f}",
                                 f"{mean:.3f}", f"{skew:.3f}"])
    text += simple_table(["Mode", "Corner", "Region", "Clock", "Sinks", "Min", "Max", "Mean", "Skew"], rows)

    text += ["2. PCS port flops", "-----------------", "",
             f"The window at the slow corner is {PCS_WINDOW_NS[0]} to {PCS_WINDOW_NS[1]} ns after the clk_mac pin.", ""]
    rows = []
    for port in PCS_PORTS:
        for corner in CORNERS:
            for register, time in pcs.get(("func", corner, port), []) or [("none", math.nan)]:
                rows.append([port, corner, register, f"{time:.3f}"])
    text += simple_table(["Port", "Corner", "Flop clock pin", "Arrival"], rows)

    text += ["3. Gate enable slack", "--------------------", "",
             "Setup and hold slack of the clock gating check at each regional gate's GATE pin.", ""]
    rows = [[gate, mode, corner, f"{setup:.3f}", f"{hold:.3f}"]
            for (mode, corner, gate), (instance, setup, hold) in sorted(gates.items())]
    text += simple_table(["Gate", "Mode", "Corner", "Setup", "Hold"], rows)

    text += ["4. Result", "---------", ""]
    text += [f"{len(faults)} limits missed:", ""] + [f"- {fault}" for fault in faults] if faults else \
            ["Every limit is met."]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Clock trunk report of the routed ctb database.")
    parser.add_argument("--odb", type=Path, default=Path("build/flow/ctb/finish.odb"))
    parser.add_argument("--spef", default="build/flow/ctb/handoff/ctb_{corner}.spef",
                        help="the SPEF of each corner, with {corner} in its path")
    parser.add_argument("--measured", type=Path, help="judge these rows instead of measuring")
    parser.add_argument("--out", type=Path, default=Path("build/checks/trunk_report"))
    parser.add_argument("--table", type=Path, default=Path("build/checks/trunk_report.rst"))
    arguments = parser.parse_args()

    rows = read_rows(arguments.measured) if arguments.measured else measure(arguments)
    source = arguments.measured or f"{arguments.odb} with {arguments.spef}"
    regions, domains, pcs, gates, faults = judge(rows)
    write_table(arguments.table, source, regions, domains, pcs, gates, faults)

    for (mode, corner, clock), (count, low, high, mean, skew) in sorted(domains.items()):
        print(f"{mode:<6s} {corner:<5s} {clock:<8s} {count:6d} sinks  insertion {low:.3f} to {high:.3f} ns  "
              f"skew {skew:.3f} ns")
    for fault in faults:
        print(fault)
    if faults:
        fail(f"{len(faults)} limits missed, table in {arguments.table}")
    print(f"trunk-report: PASS table in {arguments.table}")


if __name__ == "__main__":
    main()

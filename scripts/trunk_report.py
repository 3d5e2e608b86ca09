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

REGIONS = {
    "packetizer":        "clk_mac",
    "bank_0":            "clk_mac",
    "bank_1":            "clk_mac",
    "bank_2":            "clk_mac",
    "bank_3":            "clk_mac",
    "egress":            "clk_mac",
    "credit":            "clk_mac",
    "queue":             "clk_mac",
    "control":           "clk_mac",
    "status":            "clk_mac",
    "clk_mac always-on": "clk_mac",
    "unpacker":          "clk_csi",
    "line_write":        "clk_csi",
    "clk_csi always-on": "clk_csi",
    "receiver":          "clk_rx",
    "clk_rx always-on":  "clk_rx",
}
GATES = ("packetizer", "bank_0", "bank_1", "bank_2", "bank_3", "egress", "credit", "queue", "control", "status",
         "unpacker", "line_write", "receiver")
PCS_PORTS = [f"pcs_txd[{bit}]" for bit in range(8)] + ["pcs_tx_en", "pcs_tx_er", "pcs_tx_hold"]

# Specification limits, at the slow corner
INSERTION_MAX_NS = 2.7
SKEW_MAX_NS      = 0.6
PCS_WINDOW_NS    = (2.2, 2.6)
ENABLE_SLACK_NS  = 0.0

# Latency budget of clk_mac by tree level, at the slow corner. Each figure is
# the mean step from the level above. Pads ahead of a tree are not budgeted.
LEVELS = {
    "centre": ("trunk centre output",        0.44),
    "branch": ("branch buffer output",       0.21),
    "input":  ("tree input, gate clock pin", 0.14),
    "root":   ("tree root, drive buffer",    0.45),
    "leaf":   ("local tree leaf drivers",    0.58),
    "gate":   ("synthesis gate outputs",     0.20),
    "sink":   ("sinks",                      0.38),
}
LATENCY_TARGET_NS = 2.4
PARTS = ("trees", "levels", "routing")
DATABASES = ("routed", "final")


def fail(message):
    print(f"trunk-report: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Measure
# =============================================================================
def run_session(arguments, name, settings):
    table = arguments.out / f"{name}.tsv"
    table.unlink(missing_ok=True)
    environment = {**os.environ, "TRUNK_MODE": "func", "TRUNK_CORNER": "slow", "TRUNK_SDC": MODES["func"],
                   **settings, "TRUNK_OUT": str(table)}
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "scripts/trunk_report.tcl"]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{name}: openroad ran past {TIMEOUT_S} s")
    (arguments.out / f"{name}.log").write_text(result.stdout)
    if result.returncode != 0 or not table.is_file():
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"{name}: openroad stopped with code {result.returncode}")
    return read_rows(table)


def measure(arguments):
    for database in (arguments.odb, arguments.route_odb):
        if not database.is_file():
            fail(f"the routed database {database} is missing")
    arguments.out.mkdir(parents=True, exist_ok=True)
    if "{corner}" not in arguments.spef:
        fail(f"the SPEF path {arguments.spef} names no corner")
    rows = []
    for mode, sdc in MODES.items():
        for corner in CORNERS:
            spef = Path(arguments.spef.replace("{corner}", corner))
            if not spef.is_file():
                fail(f"the {corner} SPEF {spef} is missing")
            rows += run_session(arguments, f"{mode}_{corner}",
                                dict(TRUNK_PART="scene", TRUNK_MODE=mode, TRUNK_CORNER=corner, TRUNK_SDC=sdc,
                                     TRUNK_SPEF=str(spef), TRUNK_ODB=str(arguments.odb)))

    # Trunk wires in both databases
    for label, database in zip(DATABASES, (arguments.route_odb, arguments.odb)):
        rows += run_session(arguments, f"wires_{label}",
                            dict(TRUNK_PART="routing", TRUNK_LABEL=label, TRUNK_ODB=str(database)))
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


def judge(rows, parts):
    regions, domains, pcs, gates = {}, {}, {}, {}
    levels, pads, wires = {}, {}, {}
    ended = set()
    annotated = set()
    wired = {}
    faults = []
    for row in rows:
        kind = row[0]
        where = " ".join(row[:4])
        if kind == "end" and len(row) == 3:
            ended.add((row[1], row[2]))
        elif kind == "end" and len(row) == 5 and row[1] == "routing":
            wired[row[2]] = (int(row[3]), int(row[4]))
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
        elif kind == "level" and len(row) == 11 and row[5] in LEVELS:
            _, mode, corner, clock, tree, level, count, sinks, *figures = row
            levels[(mode, corner, tree, level)] = (clock, int(count), int(sinks),
                                                   *[number(value, where) for value in figures])
        elif kind == "pads" and len(row) == 6 and row[4] in ("ahead", "inside", "total"):
            _, mode, corner, tree, place, count = row
            pads[(mode, corner, tree, place)] = int(count)
        elif kind == "untraced" and len(row) == 4:
            faults.append(f"{row[1]} {row[2]}: the clock path of sink {row[3]} does not reach a port")
        elif kind == "untimed" and len(row) == 5:
            faults.append(f"{row[1]} {row[2]}: {row[3]} on the tree of {row[4]} has no clock arrival")
        elif kind == "wire" and len(row) == 5 and row[1] in DATABASES:
            _, label, net, quantity, value = row
            wires[(label, net, quantity)] = value if quantity == "rule" else number(value, where)
        else:
            fail(f"unparsed row: {' '.join(row)}")

    if "trees" in parts:
        faults += judge_trees(ended, annotated, regions, domains, pcs, gates)
    if "levels" in parts:
        faults += judge_levels(ended, levels, pads)
    if "routing" in parts:
        faults += judge_routing(wired, wires)
    return dict(regions=regions, domains=domains, pcs=pcs, gates=gates, levels=levels, pads=pads,
                wires=wires), faults


def judge_trees(ended, annotated, regions, domains, pcs, gates):
    faults = []

    # Scenes and sections present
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

    return faults


# Every gated region and every port's own tree has its levels in each scene,
# and every clk_mac tree its trunk, branch, input, root and sinks. Budget
# marks are for the table only.
def judge_levels(ended, levels, pads):
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in ended:
                faults.append(f"{mode} {corner}: the scene did not finish, so it has no tree levels")
                continue
            trees = {tree: clock for (m, c, tree, _), (clock, *_) in levels.items() if (m, c) == (mode, corner)}
            for tree in GATES:
                if tree not in trees:
                    faults.append(f"{mode} {corner}: tree {tree} has no levels")
            for tree, clock in sorted(trees.items()):
                needed = ("sink",) if clock != "clk_mac" else ("centre", "branch", "input", "root", "sink")
                for level in needed:
                    if (mode, corner, tree, level) not in levels:
                        faults.append(f"{mode} {corner}: tree {tree} has no {LEVELS[level][0]}")
            if (mode, corner, "all", "total") not in pads:
                faults.append(f"{mode} {corner}: no count of balancing pads")
                continue
            counted = sum(count for (m, c, tree, place), count in pads.items()
                          if (m, c) == (mode, corner) and place != "total")
            if counted > pads[(mode, corner, "all", "total")]:
                faults.append(f"{mode} {corner}: {counted} pads on sink paths, more than the "
                              f"{pads[(mode, corner, 'all', 'total')]} in the database")
    return faults


# Rule, pins and vias ahead of the layers, which keep the database's order
def figure_order(quantity):
    return ("rule", "pins", "vias").index(quantity) if quantity in ("rule", "pins", "vias") else 3


# The trunk and branch nets must come out of the later stages as routed:
# the same nets, rule, pins, vias and length on every layer
def judge_routing(wired, wires):
    faults = []
    for label in DATABASES:
        if label not in wired:
            faults.append(f"routing: the {label} database was not measured")
        elif wired[label][0] == 0 or wired[label][0] != wired[label][1]:
            faults.append(f"routing: {wired[label][1]} of the {wired[label][0]} trunk and branch nets "
                          f"have wire lengths in the {label} database")
    if faults:
        return faults
    before, after = ({(net, quantity): value for (name, net, quantity), value in wires.items() if name == label}
                     for label in DATABASES)
    nets = sorted({net for net, _ in before} | {net for net, _ in after})
    for net in nets:
        changes = []
        quantities = sorted(dict.fromkeys(q for n, q in [*before, *after] if n == net), key=figure_order)
        for quantity in quantities:
            old, new = before.get((net, quantity)), after.get((net, quantity))
            if old is None or new is None:
                changes.append(f"{quantity} {'missing' if new is None else 'added'}")
            elif quantity == "rule" and old != new:
                changes.append(f"rule {old} to {new}")
            elif quantity != "rule" and abs(old - new) > 0.005:
                unit = "" if quantity in ("pins", "vias") else " um"
                changes.append(f"{quantity} {old:g} to {new:g}{unit}")
        if changes:
            faults.append(f"routing: {net} differs from the routed database: {', '.join(changes)}")
    return faults


# =============================================================================
# Table
# =============================================================================
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule, ""]


def write_table(path, source, parts, found, faults):
    regions, domains, pcs, gates = found["regions"], found["domains"], found["pcs"], found["gates"]
    text = ["Clock trunk report", "==================", "",
            f"Measured by scripts/trunk_report.py on {source}. Latencies are the mean of the early and",
            "late arrival at each sink, in ns. The limits of insertion, skew and port flops apply at the",
            "slow corner, and enable slack must not be negative in any mode or corner.", ""]
    skipped = [part for part in PARTS if part not in parts]
    if skipped:
        text += [f"Judged here: {', '.join(parts)}. Not asked for, so not judged: {', '.join(skipped)}.", ""]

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

    text += level_section(found["levels"], found["pads"])
    text += pad_section(found["pads"])
    text += routing_section(found["wires"])

    text += ["7. Result", "---------", ""]
    text += [f"{len(faults)} limits missed:", ""] + [f"- {fault}" for fault in faults] if faults else \
            ["Every limit is met."]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


# Levels of every tree in func mode at the slow corner. A clk_mac level is
# over when its mean step passes its budget. The step into a padded tree's
# input holds its pads, so it is over only when the tree still ends late.
def level_section(levels, pads):
    text = ["4. Latency by tree level", "------------------------", "",
            "Each tree's levels in func mode at the slow corner are given below. Mean and max are the",
            "arrival at the level over the sinks below it, and the step is the mean delay from the",
            f"level above. Budgets apply to clk_mac, and add up to {LATENCY_TARGET_NS} ns. Every mode and",
            "corner is in trunk_report.tsv.", ""]
    clocks = ("clk_mac", "clk_csi", "clk_rx")
    trees = sorted({(clock, tree) for (mode, corner, tree, _), (clock, *_) in levels.items()
                    if (mode, corner) == ("func", "slow")},
                   key=lambda key: (clocks.index(key[0]) if key[0] in clocks else len(clocks), key[1]))
    rows = []
    for clock, tree in trees:
        sink = levels.get(("func", "slow", tree, "sink"))
        late = sink is not None and sink[3] > LATENCY_TARGET_NS
        for level, (label, budget) in LEVELS.items():
            entry = levels.get(("func", "slow", tree, level))
            if entry is None:
                continue
            _, count, sinks, mean, high, step = entry
            mark = ""
            if clock == "clk_mac":
                padded = pads.get(("func", "slow", tree, "ahead"), 0)
                if level == "input" and padded:
                    mark = f"over, {padded} pads" if late else f"{padded} pads"
                elif step > budget:
                    mark = "over"
            rows.append([tree, label, count, sinks, f"{mean:.3f}", f"{high:.3f}", f"{step:.3f}",
                         f"{budget:.2f}" if clock == "clk_mac" else "", mark])
    return text + simple_table(["Tree", "Level", "Pins", "Sinks", "Mean", "Max", "Step", "Budget", "Mark"], rows)


def pad_section(pads):
    text = ["5. Balancing pads", "-----------------", "",
            "The pads of each tree in func mode at the slow corner are counted below, ahead of the",
            "tree's input and inside it.", ""]
    found = {(tree, place): count for (mode, corner, tree, place), count in pads.items()
             if (mode, corner) == ("func", "slow")}
    trees = sorted({tree for tree, place in found if place != "total"})
    rows = [[tree, found.get((tree, "ahead"), 0), found.get((tree, "inside"), 0),
             found.get((tree, "ahead"), 0) + found.get((tree, "inside"), 0)] for tree in trees]
    counted = sum(row[3] for row in rows)
    rows.append(["all trees", sum(row[1] for row in rows), sum(row[2] for row in rows), counted])
    if ("all", "total") in found:
        rows.append(["in the database", "", "", found[("all", "total")]])
    return text + simple_table(["Tree", "Ahead", "Inside", "Total"], rows)


def routing_section(wires):
    text = ["6. Trunk and branch routing", "---------------------------", "",
            "Wire length per layer in um, vias, pins and routing rule of every trunk and branch net in",
            "the routed database and in the final one.", ""]
    nets = sorted({net for (_, net, _) in wires})
    quantities = sorted(dict.fromkeys(quantity for (_, _, quantity) in wires), key=figure_order)
    rows = []
    for net in nets:
        for quantity in quantities:
            old, new = (wires.get((label, net, quantity)) for label in DATABASES)
            if old in (None, 0.0) and new in (None, 0.0):
                continue
            show = lambda value: "none" if value is None else value if isinstance(value, str) else f"{value:g}"
            differs = old != new if quantity == "rule" or None in (old, new) else abs(old - new) > 0.005
            rows.append([net, quantity, show(old), show(new), "differs" if differs else ""])
    return text + simple_table(["Net", "Figure", "Routed", "Final", "Mark"], rows)


def main():
    parser = argparse.ArgumentParser(description="Clock trunk report of the routed ctb database.")
    parser.add_argument("--odb", type=Path, default=Path("build/flow/ctb/finish.odb"))
    parser.add_argument("--route-odb", type=Path, default=Path("build/flow/ctb/route.odb"),
                        help="the database as routed, whose trunk wires the final one must keep")
    parser.add_argument("--spef", default="build/flow/ctb/handoff/ctb_{corner}.spef",
                        help="the SPEF of each corner, with {corner} in its path")
    parser.add_argument("--measured", type=Path, help="judge these rows instead of measuring")
    parser.add_argument("--parts", default=",".join(PARTS),
                        help=f"the parts to judge, of {', '.join(PARTS)}")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, default=Path("build/checks/trunk_report"))
    parser.add_argument("--table", type=Path, default=Path("build/checks/trunk_report.rst"))
    arguments = parser.parse_args()
    parts = [part for part in arguments.parts.split(",") if part]
    if not parts or any(part not in PARTS for part in parts):
        fail(f"--parts {arguments.parts} names no part or an unknown one")

    rows = read_rows(arguments.measured) if arguments.measured else measure(arguments)
    source = arguments.measured or f"{arguments.odb} with {arguments.spef}, routing against {arguments.route_odb}"
    found, faults = judge(rows, parts)
    write_table(arguments.table, source, parts, found, faults)

    for (mode, corner, clock), (count, low, high, mean, skew) in sorted(found["domains"].items()):
        print(f"{mode:<6s} {corner:<5s} {clock:<8s} {count:6d} sinks  insertion {low:.3f} to {high:.3f} ns  "
              f"skew {skew:.3f} ns")
    for fault in faults:
        print(fault)
    if faults:
        fail(f"{len(faults)} limits missed, table in {arguments.table}")
    print(f"trunk-report: PASS ({', '.join(parts)}) table in {arguments.table}")


if __name__ == "__main__":
    main()

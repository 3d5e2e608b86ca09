#!/usr/bin/env python3
# =============================================================================
# liberty_view.py : hand-off Liberty from OpenROAD's timing model
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from port_figures import read_figures

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
CLOCKS = ["clk_mac", "clk_csi", "clk_rx"]

# PCS byte lane arcs that the chip cannot do without
PCS_INPUTS = ["pcs_tx_hold"]
PCS_OUTPUTS = ["pcs_txd[0]", "pcs_txd[7]", "pcs_tx_en", "pcs_tx_er"]


def fail(message):
    print(f"liberty_view: {message}", file=sys.stderr)
    sys.exit(1)


def pin_body(text, name):
    match = re.search(r'^(\s*)pin\("' + re.escape(name) + r'"\) \{\n(.*?)^\1\}\n', text, re.S | re.M)
    if not match:
        fail(f"no pin {name} in the model")
    return match


def arcs_of(body):
    return re.findall(r'related_pin : "(\S+)";\s*\n\s*timing_type : (\S+);', body)


# =============================================================================
# Checks
# =============================================================================
def check(text):
    related = set(re.findall(r'related_pin : "(\S+)";', text))
    missing = [clock for clock in CLOCKS if clock not in related]
    if missing:
        fail(f"no port arc against {', '.join(missing)}")

    for name in PCS_INPUTS:
        arcs = arcs_of(pin_body(text, name).group(2))
        for kind in ("setup_rising", "hold_rising"):
            if ("clk_mac", kind) not in arcs:
                fail(f"{name} has no {kind} arc against clk_mac")
    for name in PCS_OUTPUTS:
        if ("clk_mac", "rising_edge") not in arcs_of(pin_body(text, name).group(2)):
            fail(f"{name} has no clock-to-output arc from clk_mac")


# =============================================================================
# Supplies
# =============================================================================
# The model writes the supply ports as plain inputs. They become pg_pin
# groups on a voltage map at the library's nominal voltage, and every signal
# pin names them as its related supplies.
def supplies(text):
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+);", text, re.M)
    if not voltage:
        fail("the model gives no nom_voltage")
    maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if kind.endswith('power') else '0.0'});\n"
                   for name, kind in SUPPLIES.items())
    text = text[:voltage.end() + 1] + maps + text[voltage.end() + 1:]

    for name, kind in SUPPLIES.items():
        match = pin_body(text, name)
        indent = match.group(1)
        group = (f'{indent}pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n'
                 f'{indent}  pg_type : {kind};\n{indent}}}\n')
        text = text[:match.start()] + group + text[match.end():]

    power = next(name for name, kind in SUPPLIES.items() if kind.endswith("power"))
    ground = next(name for name, kind in SUPPLIES.items() if kind.endswith("ground"))
    return re.sub(r'^(\s*)pin\("([^"]+)"\) \{\n',
                  lambda match: (f'{match.group(0)}{match.group(1)}  related_power_pin : {power};\n'
                                 f'{match.group(1)}  related_ground_pin : {ground};\n'),
                  text, flags=re.M)


# =============================================================================
# Arc offsets
# =============================================================================
# Each arc of the model is moved by a constant, so that the model read back
# with the functional SDC gives the routed database's figure plus the guard,
# on the pessimistic side. A check arc moves the read-back figure one for one.
# A clock-to-output arc is a cell delay, which the SDC derates, so it moves by
# the derate. The late view takes the latest clock-to-output and the early
# view the earliest.
ARC_KINDS = {
    "setup_rising": ("setup", "setup_max_delay"),
    "hold_rising": ("hold", "hold_max_delay"),
}
TABLES = {
    "rise_constraint": "rise", "fall_constraint": "fall",
    "cell_rise": "rise", "cell_fall": "fall",
}


def derates(sdc):
    found = dict(re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", sdc.read_text(), re.M))
    if set(found) != {"early", "late"}:
        fail(f"{sdc} sets no plain early and late derate")
    return float(found["early"]), float(found["late"])


def offset_values(body, table, offset):
    def move(match):
        values = ",".join(f"{float(value) + offset:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}");'
    pattern = r'(' + table + r'\([^)]*\) \{\n(?:[^}]*?\n)??\s*)values\("([^"]*)"\);'
    moved, count = re.subn(pattern, move, body, count=1)
    if count != 1:
        fail(f"no {table} table")
    return moved


def calibrate(text, database, readback, guard, early, late):
    """Return the early and late views' texts and one line per arc moved."""
    views = {"early": text, "late": text}
    lines = []
    for pin in re.findall(r'^\s*pin\("([^"]+)"\) \{', text, re.M):
        for view in views:
            match = pin_body(views[view], pin)
            body = match.group(2)
            groups = re.findall(r"(^([ \t]*)timing\(\) \{\n.*?^\2\}\n)", body, re.S | re.M)
            for group, indent in groups:
                related = re.search(r'related_pin : "(\S+)";', group)
                kind = re.search(r"timing_type : (\S+);", group).group(1)
                if kind.endswith("clock_tree_path"):
                    continue
                if kind == "rising_edge":
                    figure = "clock_to_output_max" if view == "late" else "clock_to_output_min"
                    kinds, scale, side = (figure,), (late if view == "late" else early), (1 if view == "late" else -1)
                elif kind in ARC_KINDS:
                    kinds, scale, side = ARC_KINDS[kind], 1.0, 1
                else:
                    fail(f"{pin} has a {kind} arc, which the view does not handle")
                moved = group
                for table, transition in TABLES.items():
                    if f"{table}(" not in group:
                        continue
                    shifts = []
                    for figure in kinds:
                        key = (pin, figure, related.group(1), "rise", transition)
                        if key in database and key in readback:
                            shifts.append(database[key][0] - readback[key][0])
                    if not shifts:
                        fail(f"{pin} {kind} {table} against {related.group(1)} has no figure in the "
                             f"database and the model's read-back")
                    shift = max(shifts) if side > 0 else min(shifts)
                    offset = (shift + side * guard) / scale
                    moved = offset_values(moved, table, offset)
                    if view == "late" or kind == "rising_edge":
                        lines.append(f"{view:5s} {pin:16s} {kind:14s} {related.group(1):8s} {table:16s} {offset:+.4f}")
                body = body.replace(group, moved, 1)
            views[view] = views[view][:match.start(2)] + body + views[view][match.end(2):]
    return views, lines


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Hand-off Liberty views, early and late")
    parser.add_argument("model", type=Path, help="Liberty from write_timing_model")
    parser.add_argument("--database", type=Path, required=True, help="port figures of the routed database")
    parser.add_argument("--readback", type=Path, required=True, help="port figures of the model read back")
    parser.add_argument("--sdc", type=Path, required=True, help="SDC whose derates the read-back applied")
    parser.add_argument("--early", type=Path, required=True, help="early view to write")
    parser.add_argument("--late", type=Path, required=True, help="late view to write")
    parser.add_argument("--guard", type=float, default=0.002, help="pessimism added to every arc, ns")
    parser.add_argument("--source", default="", help="database and corner named in the header")
    arguments = parser.parse_args()

    text = arguments.model.read_text()
    if not text.startswith("library ("):
        fail(f"{arguments.model} does not begin with a library group")
    check(text)
    database = read_figures(arguments.database, "liberty_view")
    readback = read_figures(arguments.readback, "liberty_view")
    early, late = derates(arguments.sdc)
    views, lines = calibrate(text, database, readback, arguments.guard, early, late)

    for view, path in (("early", arguments.early), ("late", arguments.late)):
        name = re.match(r"library \((\S+)\)", views[view]).group(1)
        body = supplies(views[view].replace(f"library ({name})", f"library ({name}_{view})", 1))
        header = (f"/* Generated by scripts/views/liberty_view.py from OpenROAD's write_timing_model"
                  f"{' of ' + arguments.source if arguments.source else ''}, {view} view: every port arc "
                  f"moved to the routed database's derated figure plus {arguments.guard:.3f} ns. */\n")
        path.write_text(header + body)
        arcs = re.findall(r"timing_type : (\S+);", body)
        counts = {kind: arcs.count(kind) for kind in sorted(set(arcs))}
        print(f"{path}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    offsets = [float(line.split()[-1]) for line in lines]
    print(f"{len(lines)} tables moved, offsets {min(offsets):+.4f} to {max(offsets):+.4f} ns")


if __name__ == "__main__":
    main()

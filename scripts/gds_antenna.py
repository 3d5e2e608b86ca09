#!/usr/bin/env python3
# =============================================================================
# gds_antenna.py : antenna rules on the GDS, macros included
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

THREADS = 4
TIMEOUT_S = 7200
RULE_LIMITS = {"Ant.a": 200.0, "Ant.b": 200.0, "Ant.c": 20.0, "Ant.d": 20.0}
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)

# The kit's deck counts a net as protected when any diffusion lies on it,
# however high the metal that joins them. These edits count a layer's area
# only while no diode is joined by that layer and those below it, and drop
# the protected branch of the rules.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def fail(message):
    print(f"gds-antenna: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Strict deck
# =============================================================================
def write_deck(kit_decks, out_dir):
    source = Path(kit_decks) / "antenna.drc"
    if not source.is_file():
        fail(f"the kit's antenna deck {source} is missing")
    text = source.read_text()
    for old, new in DECK_EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds '{old}' {text.count(old)} times, expected once")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_decks}'", text, flags=re.M)
    if count != 1:
        fail("the kit's antenna deck sets script_dir more than once or never")
    deck = out_dir / "antenna_strict.drc"
    deck.write_text("# Written by scripts/gds_antenna.py from the kit's antenna deck\n" + text)
    return deck


def run_deck(deck, gds, top, report, log, threads):
    # KLayout reads a relative report path from the GDS's folder
    command = ["klayout", "-b", "-r", str(deck.resolve()), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"klayout ran past {TIMEOUT_S} s, see {log}")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log}")
    # KLayout exits with 0 when it cannot write the report
    text = Path(log).read_text()
    if "ERROR:" in text:
        fail(f"klayout reported an error, see {log}")
    if "Executing rule Ant.i" not in text:
        fail(f"the deck stopped before its last rule, see {log}")


# =============================================================================
# Placement, to name the cell under a marker
# =============================================================================
def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file, sizes):
    text = Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not units or not section:
        fail(f"{def_file} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    boxes = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, flags=re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    return boxes


def cell_at(boxes, x, y):
    found = [box for box in boxes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    found.sort(key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    return f"{found[0][4]} ({found[0][5]})" if found else "no cell"


# =============================================================================
# Report
# =============================================================================
def polygon_centre(text):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
    if not points:
        return None
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def read_report(report):
    if not report.is_file():
        fail(f"the deck wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} can't be read: {error}")
    if root.find("categories") is None:
        fail(f"{report} has no categories")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        count = int(item.findtext("multiplicity") or "1")
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif text.startswith(("polygon:", "box:")):
                shape = text
        rule, _, layer = category.partition("_")
        if rule not in RULE_LIMITS:
            fail(f"unexpected category {category} in {report}")
        ratio = None
        if layer:
            key = METAL_SUMS.get(layer) or VIA_SUMS.get(layer)
            if key is None or key not in values:
                fail(f"{category} marker without its ratio in {report}")
            ratio = values[key]
        centre = polygon_centre(shape or "")
        if centre is None:
            fail(f"{category} marker without a shape in {report}")
        markers.append({"rule": rule, "layer": layer, "ratio": ratio, "cell": cell, "count": count,
                        "centre": centre})
    return markers


def main():
    parser = argparse.ArgumentParser(description="Antenna rules on a GDS, diodes counted from the metal that joins them")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ctb")
    parser.add_argument("--def", dest="def_file", help="placed DEF, to name the cell under each marker")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that size the DEF's cells")
    parser.add_argument("--kit-decks", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"{gds} is missing")
    report = out_dir / "antenna.lyrdb"
    report.unlink(missing_ok=True)

    deck = write_deck(args.kit_decks, out_dir)
    run_deck(deck, gds, args.top, report, out_dir / "klayout.log", args.threads)
    markers = read_report(report)

    # One line per gate, at the first layer over its limit
    gates = {}
    for marker in markers:
        key = (marker["cell"], marker["centre"])
        order = LAYER_ORDER.index(marker["layer"]) if marker["layer"] else -1
        if key not in gates or order < gates[key][0]:
            gates[key] = (order, marker)
    boxes = read_components(args.def_file, read_sizes(args.lef)) if args.def_file else []

    lines = []
    for (cell, centre), (_, marker) in sorted(gates.items(), key=lambda entry: -(entry[1][1]["ratio"] or 0)):
        rule = marker["rule"] + (f"_{marker['layer']}" if marker["layer"] else "")
        ratio = f"ratio {marker['ratio']:.1f}" if marker["ratio"] is not None else "ratio over"
        place = f"gate at ({centre[0]:.2f}, {centre[1]:.2f})"
        if cell == args.top:
            where = f"{place} in {cell_at(boxes, *centre)}" if boxes else place
        else:
            where = f"{place} of cell {cell}, {marker['count']} placements"
        lines.append(f"gds-antenna: {rule} {ratio} (limit {RULE_LIMITS[marker['rule']]:.0f}), {where}")

    summary = out_dir / "antenna.rpt"
    summary.write_text("\n".join(lines) + ("\n" if lines else ""))
    for line in lines:
        print(line)
    if lines:
        noun = "gate" if len(lines) == 1 else "gates"
        fail(f"{len(lines)} {noun} over an antenna limit in {gds} ({len(markers)} markers)")
    print(f"gds-antenna: PASS no gate over an antenna limit in {gds}, diodes counted from the metal that joins them")


if __name__ == "__main__":
    main()

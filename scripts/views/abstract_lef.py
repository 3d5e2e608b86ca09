#!/usr/bin/env python3
# =============================================================================
# abstract_lef.py : hand-off LEF abstract from OpenROAD's raw one
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"abstract_lef: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Parsing
# =============================================================================
# Minimum spacing per layer
def layer_spacing(tech_lef):
    spacing = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            spacing.setdefault(layer, float(words[1]))
        elif layer and len(words) >= 3 and words[0] == "WIDTH" and float(words[1]) == 0.0:
            spacing.setdefault(layer, float(words[2]))
    missing = [name for name in LAYERS if name not in spacing]
    if missing:
        fail(f"{tech_lef} gives no spacing for {', '.join(missing)}")
    return spacing


def parse_shapes(lines, where):
    shapes = []
    layer = None
    for line in lines:
        words = line.split()
        if not words or words[0] in ("PORT", "END"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";":
            if layer is None:
                fail(f"{where}: a RECT before any LAYER")
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        else:
            fail(f"{where}: unexpected line '{line.strip()}'")
    return shapes


def parse_abstract(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if not macro:
        fail("no MACRO in the raw abstract")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail("the raw abstract gives no SIZE")

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pin, pin_body = match.group(1), match.group(2)
        attributes = dict(re.findall(r"^    (DIRECTION|USE) (\S+) ;", pin_body, re.M))
        port_lines = [line for line in pin_body.splitlines()
                      if not re.match(r"^    (DIRECTION|USE|SHAPE) ", line)]
        pins[pin] = {"text": match.group(0), "attributes": attributes,
                     "shapes": parse_shapes(port_lines, f"pin {pin}")}

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if not obstruction:
        fail("the raw abstract has no OBS")
    obstructed = parse_shapes(obstruction.group(1).splitlines(), "OBS")
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructed, macro


# Gate and diffusion area of each cell pin, summed over its layers
def cell_antennas(lef_paths):
    areas = {}
    for path in lef_paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell, pin = words[1], None
            elif words[:1] == ["PIN"] and cell:
                pin = words[1]
                areas.setdefault((cell, pin), [0.0, 0.0])
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                areas[(cell, pin)][words[0] == "ANTENNADIFFAREA"] += float(words[1])
    return areas


# Cell pins on each port's net in the routed DEF
def port_connections(def_path):
    masters = {}
    ports = {}
    section = None
    statement = []
    for line in Path(def_path).read_text().splitlines():
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if not words or words[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            masters[statement[1]] = statement[2]
        elif section == "NETS" and statement[0] == "-":
            tail = statement.index("+") if "+" in statement else len(statement)
            pairs = [(statement[index + 1], statement[index + 2])
                     for index in range(2, tail) if statement[index] == "("]
            for owner, pin in pairs:
                if owner == "PIN":
                    ports[pin] = [(inst, term) for inst, term in pairs if inst != "PIN"]
        statement = []
    return masters, ports


# ANTENNAGATEAREA and ANTENNADIFFAREA lines of every signal pin
def antenna_lines(pins, def_path, lef_paths):
    areas = cell_antennas(lef_paths)
    masters, ports = port_connections(def_path)
    lines = {}
    for pin, figures in pins.items():
        if pin in SUPPLIES:
            continue
        name = pin.replace("\\", "")
        if name not in ports:
            fail(f"pin {pin} has no net in {def_path}")
        gate = diff = 0.0
        for inst, term in ports[name]:
            if inst not in masters:
                fail(f"net of pin {pin} names {inst}, which is not a component")
            if (masters[inst], term) not in areas:
                fail(f"no LEF pin {masters[inst]} {term} on the net of pin {pin}")
            gate += areas[(masters[inst], term)][0]
            diff += areas[(masters[inst], term)][1]
        direction = figures["attributes"].get("DIRECTION")
        if direction == "OUTPUT" and diff == 0.0:
            fail(f"output pin {pin} has no driver diffusion")
        lines[pin] = ([f"    ANTENNAGATEAREA {gate:.4f} ;"] if gate else []) + \
                     ([f"    ANTENNADIFFAREA {diff:.4f} ;"] if diff else [])
    return lines


# =============================================================================
# Obstructions
# =============================================================================
def subtract(boxes, hole):
    x0, y0, x1, y1 = hole
    kept = []
    for box in boxes:
        a0, b0, a1, b1 = box
        if x0 >= a1 or x1 <= a0 or y0 >= b1 or y1 <= b0:
            kept.append(box)
            continue
        if a0 < x0:
            kept.append((a0, b0, x0, b1))
        if x1 < a1:
            kept.append((x1, b0, a1, b1))
        middle = (max(a0, x0), min(a1, x1))
        if b0 < y0:
            kept.append((middle[0], b0, middle[1], y0))
        if y1 < b1:
            kept.append((middle[0], y1, middle[1], b1))
    return kept


# Each occupied layer is covered whole, except for the pins on it, which are
# cut out with the layer's spacing so that no obstruction touches a pin
def cut_pins(obstructed, pins, size, spacing):
    covered = {}
    for layer, box in obstructed:
        if box != (0.0, 0.0, size[0], size[1]):
            fail(f"OBS on {layer} is not the whole block ({box}); rerun with -bloat_occupied_layers")
        covered[layer] = [box]
    for pin in pins.values():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in covered:
                continue
            gap = spacing[layer]
            hole = (max(0.0, x0 - gap), max(0.0, y0 - gap), min(size[0], x1 + gap), min(size[1], y1 + gap))
            covered[layer] = subtract(covered[layer], hole)
    return covered


# =============================================================================
# Checks
# =============================================================================
def check(pins, obstructed):
    layers = {layer for layer, box in obstructed}
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        fail(f"no obstruction on {', '.join(missing)}")
    if CHIP_LAYER in layers:
        fail(f"{CHIP_LAYER} is obstructed, but it belongs to the chip")

    for pin, figures in pins.items():
        if not figures["shapes"]:
            fail(f"pin {pin} has no shape")
        used = {layer for layer, box in figures["shapes"]}
        if CHIP_LAYER in used:
            fail(f"pin {pin} has a shape on {CHIP_LAYER}")

    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fail(f"no supply pin {supply}")
        figures = pins[supply]
        if figures["attributes"].get("USE") != use:
            fail(f"supply pin {supply} is USE {figures['attributes'].get('USE')}, not {use}")
        layers = {layer for layer, box in figures["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {supply} lies on {', '.join(sorted(layers))}, not only on {SUPPLY_LAYER}")


def side_of(box, size):
    x0, y0, x1, y1 = box
    if abs(y1 - size[1]) < 1e-3:
        return "north"
    if abs(y0) < 1e-3:
        return "south"
    if abs(x1 - size[0]) < 1e-3:
        return "east"
    if abs(x0) < 1e-3:
        return "west"
    return "inside"


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Hand-off LEF abstract")
    parser.add_argument("raw", help="LEF from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("out", help="hand-off LEF")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer spacing")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the antenna areas")
    parser.add_argument("--cell-lef", action="append", required=True, help="cell LEF with antenna areas")
    parser.add_argument("--source", default="", help="database named in the header")
    arguments = parser.parse_args()

    text = Path(arguments.raw).read_text()
    name, size, pins, obstructed, macro = parse_abstract(text)
    check(pins, obstructed)
    counts = {}
    for pin, figures in pins.items():
        if pin in SUPPLIES:
            continue
        layer, box = figures["shapes"][0]
        key = (side_of(box, size), layer)
        counts[key] = counts.get(key, 0) + 1
    if any(side == "inside" for side, layer in counts):
        fail("a signal pin lies inside the block, off its edges")
    covered = cut_pins(obstructed, pins, size, layer_spacing(arguments.tech))

    lines = ["  OBS"]
    for layer in LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for box in sorted(covered[layer], key=lambda box: (box[0], box[1])):
            lines.append("      RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;")
    lines.append("  END")
    body = re.sub(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", macro.group(0), flags=re.S | re.M)

    antennas = antenna_lines(pins, arguments.def_path, arguments.cell_lef)
    for pin, added in antennas.items():
        text_before = pins[pin]["text"]
        use = re.search(r"^    USE \S+ ;\n", text_before, re.M) or re.search(r"^    DIRECTION \S+ ;\n", text_before, re.M)
        if not use:
            fail(f"pin {pin} has no DIRECTION or USE line")
        text_after = text_before[:use.end()] + "".join(line + "\n" for line in added) + text_before[use.end():]
        if body.count(text_before) != 1:
            fail(f"pin {pin} is not found once in the macro")
        body = body.replace(text_before, text_after)

    header = (f"# Generated by scripts/views/abstract_lef.py from OpenROAD's write_abstract_lef"
              f"{' of ' + arguments.source if arguments.source else ''}.\n"
              f"# Obstructions cover {LAYERS[0]} to {LAYERS[-1]} with every pin cut out at the layer's"
              f" spacing. {CHIP_LAYER} is left to the chip.\n"
              f"# Antenna areas sum the cell pins on each port's net. The block's own wire is not counted.\n")
    Path(arguments.out).write_text(header + text[:macro.start()] + body + text[macro.end():])

    print(f"{name}: {size[0]} x {size[1]} um, {len(pins) - len(SUPPLIES)} signal pins")
    for (side, layer), count in sorted(counts.items()):
        print(f"  {side:6s} {layer:10s} {count:4d}")
    for supply in SUPPLIES:
        print(f"  {supply:6s} {SUPPLY_LAYER:10s} {len(pins[supply]['shapes']):4d} straps")
    for layer in LAYERS:
        print(f"  OBS {layer:10s} {len(covered[layer]):4d} rectangles")
    gates = [float(line.split()[1]) for added in antennas.values() for line in added if "GATE" in line]
    diffs = [float(line.split()[1]) for added in antennas.values() for line in added if "DIFF" in line]
    unread = sorted(pin for pin, added in antennas.items() if not added)
    print(f"  antenna gate area on {len(gates)} pins, {min(gates):.4f} to {max(gates):.4f} um2")
    print(f"  no cell on the net of {len(unread)} pins: {' '.join(unread)}")
    print(f"  antenna diffusion area on {len(diffs)} pins, {min(diffs):.4f} to {max(diffs):.4f} um2")


if __name__ == "__main__":
    main()

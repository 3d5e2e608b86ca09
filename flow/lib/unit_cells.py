#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : one unit's cells of a netlist, as Tcl data for an ECO
# =============================================================================

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    return "{" + text + "}"


def is_register(cell):
    return cell["type"].startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq"))


# =============================================================================
# Netlist
# =============================================================================
def load(path, top):
    design = json.loads(path.read_text())
    if top not in design["modules"]:
        fail(f"no module {top} in {path}")
    module = design["modules"][top]

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in names or (net.get("hide_name", 0) == 0 and names[bit][1]):
                names[bit] = (label, net.get("hide_name", 0))
    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
    return module["cells"], {bit: label for bit, (label, hidden) in names.items()}, ports


# =============================================================================
# Unit and its boundary
# =============================================================================
# An input of the unit must come from a register's output, a port, a
# constant, or be the data input of a register outside the unit, where the
# database has the same net whatever logic drives it. Any other source would
# need logic outside the unit copied too, so it stops the ECO. A port's bit
# keeps the port's name.
def boundary(cells, names, ports, prefix):
    unit = {name: cell for name, cell in cells.items() if name.startswith(prefix)}
    if not unit:
        fail(f"no cell of the netlist begins with '{prefix}'")

    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            if direction is None:
                fail(f"cell {name} ({cell['type']}) has no direction for pin {pin}")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))

    inputs = {}
    outputs = {}
    for name, cell in unit.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    if cell["port_directions"][pin] == "input":
                        inputs[f"const_{bit}"] = ["const", bit]
                    continue
                net = names.get(bit, f"bit_{bit}")
                if cell["port_directions"][pin] == "output":
                    outside = [load for load in loads.get(bit, []) if not load[0].startswith(prefix)]
                    if outside or bit in ports:
                        outputs[net] = sorted({load[0] for load in outside})
                    continue
                driver = drivers.get(bit)
                if driver and driver[0].startswith(prefix):
                    continue
                if driver and is_register(cells[driver[0]]) and driver[1] in ("Q", "Q_N"):
                    inputs[net] = ["pin", driver[0], driver[1]]
                elif bit in ports:
                    inputs[net] = ["port", ports[bit]]
                else:
                    sinks = [load for load in loads.get(bit, [])
                             if is_register(cells[load[0]]) and load[1] == "D" and not load[0].startswith(prefix)]
                    if not sinks:
                        source = f"{driver[0]}/{driver[1]}" if driver else "nothing"
                        fail(f"unit input {net} is driven by {source}, not by a register, port or register data pin")
                    inputs[net] = ["pin", sinks[0][0], "D"]
    return unit, names, inputs, outputs


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="A unit's cells of a synthesized netlist, as Tcl data")
    parser.add_argument("netlist", type=Path, help="netlist as Yosys JSON")
    parser.add_argument("--top", required=True, help="module of the netlist")
    parser.add_argument("--unit", default="", help="prefix of the unit's cell names; every cell by default")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    cells, names, ports = load(arguments.netlist, arguments.top)
    names.update(ports)
    unit, names, inputs, outputs = boundary(cells, names, ports, arguments.unit)

    lines = [f"# Generated by flow/lib/unit_cells.py from {arguments.netlist}, module {arguments.top}"
             + (f", cells {arguments.unit}*." if arguments.unit else "."),
             "# Each cell: name, type and its pins with their nets. Each input: net and its source",
             "# outside the unit. Each output: net and the cells that read it outside the unit.",
             "set unit_cells {"]
    for name in sorted(unit):
        cell = unit[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                fail(f"cell {name} pin {pin} has {len(bits)} bits")
            bit = bits[0]
            net = f"const_{bit}" if isinstance(bit, str) else names.get(bit, f"bit_{bit}")
            pins.append(f"{pin} {tcl_word(net)}")
        lines.append(f"    {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set unit_inputs {")
    for net, source in sorted(inputs.items()):
        lines.append(f"    {tcl_word(net)} {{{' '.join(tcl_word(word) for word in source)}}}")
    lines.append("}")
    lines.append("set unit_outputs {")
    for net, readers in sorted(outputs.items()):
        lines.append(f"    {tcl_word(net)} {{{' '.join(tcl_word(reader) for reader in readers)}}}")
    lines.append("}")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(unit)} cells, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()

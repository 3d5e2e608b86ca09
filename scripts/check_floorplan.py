#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan and scan targets of a placed ctb
# =============================================================================

import argparse
import fnmatch
import json
import sys
import tomllib
from pathlib import Path

LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "ctb.limits.toml"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def side_of(box, die, tolerance=0.01):
    x0, y0, x1, y1 = box
    if abs(y1 - die[3]) <= tolerance:
        return "north", (x0 + x1) / 2 / (die[2] - die[0])
    if abs(y0 - die[1]) <= tolerance:
        return "south", (x0 + x1) / 2 / (die[2] - die[0])
    if abs(x1 - die[2]) <= tolerance:
        return "east", (y0 + y1) / 2 / (die[3] - die[1])
    if abs(x0 - die[0]) <= tolerance:
        return "west", (y0 + y1) / 2 / (die[3] - die[1])
    return "inside", 0.0


def layer_range(first, last):
    return LAYERS[LAYERS.index(first):LAYERS.index(last) + 1]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# =============================================================================
# Checks
# =============================================================================
def utilization(facts, settings):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    growth = settings["growth_after"].get(facts["stage"])
    if growth is None:
        return False, f"no cell growth is stated for stage {facts['stage']}"
    placed = (facts["cell_area_um2"] + facts["macro_area_um2"]) / core_area
    final = (facts["cell_area_um2"] * growth + facts["macro_area_um2"]) / core_area
    target, margin = settings["target_utilization"], settings["utilization_margin"]
    detail = (f"{100 * placed:.1f}% placed, {100 * final:.1f}% expected after a further x{growth} of cells "
              f"(target {100 * target:.0f} +/- {100 * margin:.0f}%)")
    return abs(final - target) <= margin + 1e-9, detail


def outline(facts, settings):
    if "core_width_um" not in settings:
        return False, "no frozen outline is stated in the flow's settings"
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if abs((core[2] - core[0]) - settings["core_width_um"]) > 0.005 or \
       abs((core[3] - core[1]) - settings["core_height_um"]) > 0.005:
        faults.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um is not the frozen "
                      f"{settings['core_width_um']:.2f} x {settings['core_height_um']:.2f} um")
    if abs(width - 1.5 * height) > settings["site_width_um"] and \
       abs(height - width / 1.5) > settings["row_height_um"]:
        faults.append(f"die {width:.2f} x {height:.2f} um is not 3:2 within a site or a row")
    with open(LIMITS, "rb") as file:
        goals = [goal for goal in tomllib.load(file).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        faults.append("the limits state no die_area_um2 goal")
    elif width * height > goals[0]["max"]:
        faults.append(f"die area {width * height:,.0f} um2 exceeds {goals[0]['max']:,} um2")
    return not faults, "; ".join(faults) or f"die {width:.2f} x {height:.2f} um, {width * height:,.0f} um2, ratio {width / height:.4f}"


def keep_outs(facts, settings):
    halo = settings["macro_halo_um"]
    faults = [f"{macro['role']} has rows {macro['row_clearance_um']:.1f} um away"
              for macro in facts["macros"] if macro["row_clearance_um"] < halo - 0.01]
    core = facts["core"]
    soft = [blockage for blockage in facts["blockages"] if blockage["soft"]]
    if not soft:
        faults.append("no soft blockage over any channel mouth")
    faults += [f"blockage {blockage['box']} lies outside the core" for blockage in soft
               if not (core[0] <= blockage["box"][0] and blockage["box"][2] <= core[2])]
    return not faults, "; ".join(faults) or f"rows keep {halo:g} um from every macro, {len(soft)} channel mouths blocked"


def macros(facts, settings):
    wanted = {entry["tier"]: entry["orient"] for entry in settings["tier_orientation"]}
    core, faults = facts["core"], []
    for macro in facts["macros"]:
        if macro["orient"] != wanted.get(macro["tier"]):
            faults.append(f"{macro['role']} is {macro['orient']} in tier {macro['tier']} (wanted {wanted.get(macro['tier'])})")
        if macro["status"] not in ("LOCKED", "FIRM", "COVER"):
            faults.append(f"{macro['role']} is {macro['status']}")
        box = macro["box"]
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            faults.append(f"{macro['role']} lies outside the core")
        faults += [f"{macro['role']} overlaps {other['role']}" for other in facts["macros"]
                   if other["role"] > macro["role"] and overlaps(box, other["box"])]
    return not faults, "; ".join(faults) or f"{len(facts['macros'])} macros, R0 north and MX south"


def pins(facts, settings):
    faults = []
    for pin in facts["pins"]:
        plan = next((entry for entry in settings["pin_plan"] if fnmatch.fnmatchcase(pin["name"], entry["pattern"])), None)
        if plan is None:
            faults.append(f"{pin['name']} is in no pin group")
            continue
        side, where = side_of(pin["box"], facts["die"])
        if side != plan["side"]:
            faults.append(f"{pin['name']} is on the {side} side (wanted {plan['side']})")
        elif not plan["from"] <= where <= plan["to"]:
            faults.append(f"{pin['name']} sits at {where:.2f} of the {side} edge (wanted {plan['from']} to {plan['to']})")
    return not faults, "; ".join(faults[:8]) + (f" and {len(faults) - 8} more" if len(faults) > 8 else "") \
        or f"{len(facts['pins'])} pins on their sides"


def layers(facts, settings):
    allowed = layer_range(settings["min_routing_layer"], settings["max_routing_layer"])
    faults = []
    if facts["routing_layers"] != [settings["min_routing_layer"], settings["max_routing_layer"]]:
        faults.append(f"signal routing is set to {facts['routing_layers'][0]} to {facts['routing_layers'][1]}")
    faults += [f"pin {pin['name']} is on {pin['layer']}" for pin in facts["pins"] if pin["layer"] not in allowed]
    if "TopMetal2" in facts["supply_layers"] + facts["supply_pin_layers"]:
        faults.append("supply wires or pins on TopMetal2")
    if facts["supply_pin_layers"] and facts["supply_pin_layers"] != [settings["max_routing_layer"]]:
        faults.append(f"supply pins on {', '.join(facts['supply_pin_layers'])}")
    if facts["routed_nets"]:
        faults.append(f"{facts['routed_nets']} routed nets, whose wire layers this check cannot read")
    return not faults, "; ".join(faults) or f"signals {allowed[0]} to {allowed[-1]}, supply pins on " \
        f"{', '.join(facts['supply_pin_layers']) or 'none yet'}, nothing on TopMetal2"


def chains(facts, settings, before_scan):
    wanted = settings["scan_chain_clocks"]
    found = [chain for chain in facts["scan_chains"] if chain["length"]]
    if not found:
        detail = f"chains are not inserted yet ({facts['scan_flops']} scan flops)"
        return (None if before_scan else False), detail + (", and this stage precedes scan" if before_scan else "")
    faults = []
    if len(found) != len(wanted):
        faults.append(f"{len(found)} chains, {len(wanted)} wanted")
    for chain in found:
        index = chain["index"]
        expected = wanted[index] if index < len(wanted) else None
        if chain["clocks"] != [expected]:
            faults.append(f"chain {index} runs on {', '.join(chain['clocks'])} (wanted {expected})")
        if chain["out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {chain['out'] or 'no port'}")
        if fnmatch.fnmatchcase(chain["last"], settings["sync_first_stage"]):
            faults.append(f"chain {index} ends on synchronizer stage {chain['last']}")
    lengths = ", ".join(str(chain["length"]) for chain in found)
    return not faults, "; ".join(faults) or f"{len(found)} chains of {lengths} flops, one clock each"


def main():
    parser = argparse.ArgumentParser(description="Hold a placed ctb to its floorplan and scan targets.")
    parser.add_argument("facts", help="JSON facts written by the flow (build/flow/ctb/<stage>.facts.json)")
    parser.add_argument("--before-scan", action="store_true", help="the stage precedes scan insertion")
    arguments = parser.parse_args()

    with open(arguments.facts) as file:
        facts = json.load(file)
    settings = facts["settings"]

    results = [
        ("outline", *outline(facts, settings)),
        ("utilization", *utilization(facts, settings)),
        ("keep_outs", *keep_outs(facts, settings)),
        ("macros", *macros(facts, settings)),
        ("pins", *pins(facts, settings)),
        ("layers", *layers(facts, settings)),
        ("scan_chains", *chains(facts, settings, arguments.before_scan)),
    ]

    print(f"floorplan check of {facts['design']} at {facts['stage']}")
    for name, passed, detail in results:
        word = "SKIP" if passed is None else "PASS" if passed else "FAIL"
        print(f"{word} {name:<12} {detail}")
    failed = sum(passed is False for _, passed, _ in results)
    skipped = sum(passed is None for _, passed, _ in results)
    print(f"{sum(passed is True for _, passed, _ in results)} passed, {failed} failed, {skipped} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

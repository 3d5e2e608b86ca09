#!/usr/bin/env python3
# =============================================================================
# idle_power.py : standard-cell power in blanking against full load
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

IDLE_LIMIT = 0.18
ANNOTATED_MIN = 0.95
THREADS = 4
TIMEOUT_S = 7200
WINDOWS = ("full", "idle")
WINDOW_SLACK_NS = 8.0
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Runs the timing loop of a --timing model and writes one SAIF file per
# window. A window is opened at the first time slot at or after its start and
# closed at the first at or after its end, so each file spans its window.
MAIN_CPP = r"""
#include "verilated.h"
#include "verilated_saif_c.h"
#include "VTOP.h"
#include <cmath>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

struct Window { std::string file; double start_ns; double end_ns; };

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<VTOP>(context.get());

    std::vector<Window> windows;
    const char* text = std::getenv("IDLE_POWER_WINDOWS");
    std::istringstream list(text ? text : "");
    std::string item;
    while (std::getline(list, item, ',')) {
        std::istringstream fields(item);
        Window window;
        std::string start, end;
        std::getline(fields, window.file, ':');
        std::getline(fields, start, ':');
        std::getline(fields, end, ':');
        window.start_ns = std::stod(start);
        window.end_ns = std::stod(end);
        windows.push_back(window);
    }

    const double ns_per_unit = std::pow(10.0, context->timeprecision() + 9);
    std::unique_ptr<VerilatedSaifC> trace;
    size_t next = 0;
    while (!context->gotFinish()) {
        top->eval();
        const double now_ns = context->time() * ns_per_unit;
        if (!trace && next < windows.size() && now_ns >= windows[next].start_ns) {
            trace = std::make_unique<VerilatedSaifC>();
            top->trace(trace.get(), 99);
            trace->open(windows[next].file.c_str());
        }
        if (trace) {
            trace->dump(context->time());
            if (now_ns >= windows[next].end_ns) {
                trace->close();
                trace.reset();
                next++;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (trace) trace->close();
    top->final();
    return next == windows.size() ? 0 : 3;
}
"""


def fail(message):
    print(f"idle-power: FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT_S, env=environment)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {TIMEOUT_S} s")
    log.write_text(result.stdout)
    return result


def openroad(step, arguments, log, **variables):
    environment = dict(os.environ, IDLE_POWER_STEP=step, IDLE_POWER_ODB=str(arguments.odb), **variables)
    result = run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), "scripts/idle_power.tcl"], log,
                 environment)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"openroad stopped with code {result.returncode} ({log})")
    return result.stdout


# =============================================================================
# Liberty cell models
# =============================================================================
# Verilator ignores the specify blocks of the kit's cell models, which leaves
# the delayed inputs of their timing checks undriven, and a flop never
# changes. Models written from the Liberty functions take their place.

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    tokens = [token for token in TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = ("library", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1][2][name] = value.strip('"')
            position += 3
            while position < len(tokens) and tokens[position] != ";" and tokens[position] not in "{}":
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        position += 1
    return root


def expression(function):
    text = function.replace(" ", "")
    if not re.fullmatch(r"[A-Za-z0-9_!*+^()|&']*", text):
        raise ValueError(f"Liberty function not understood: {function}")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"!\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(cell):
    _, (name,), attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    ports = {"output": [], "input": [], "inout": []}
    body = []
    roles = {}
    for _, (pin,), pin_attributes, _ in pins:
        direction = pin_attributes.get("direction", "")
        if direction in ports:
            ports[direction].append(pin)
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                     "clock_gate_out_pin"):
            if pin_attributes.get(role) == "true":
                roles[role] = pin

    # Integrated clock gate
    kind = attributes.get("clock_gating_integrated_cell")
    if kind:
        if kind not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError(f"{name}: clock gate kind {kind} not modelled")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable = f"{enable} | {roles['clock_gate_test_pin']}"
        body += ["  reg latched;",
                 f"  always @* if (!{clock}) latched <= {enable};",
                 f"  assign {roles['clock_gate_out_pin']} = {clock} & latched;"]

    # Flop or latch
    for kind, arguments, state, _ in children:
        if kind not in ("ff", "latch"):
            continue
        true_state, false_state = arguments
        body.append(f"  reg {true_state};")
        controls = []
        if "clear" in state:
            body.append(f"  wire clear_{true_state} = {expression(state['clear'])};")
            controls.append(("clear", "1'b0"))
        if "preset" in state:
            body.append(f"  wire preset_{true_state} = {expression(state['preset'])};")
            controls.append(("preset", "1'b1"))
        branches = []
        if len(controls) == 2:
            both = {"L": "1'b0", "H": "1'b1", "N": true_state}.get(state.get("clear_preset_var1"), "1'bx")
            branches.append((f"clear_{true_state} & preset_{true_state}", both))
        branches += [(f"{control}_{true_state}", value) for control, value in controls]
        if kind == "ff":
            edge = state["clocked_on"]
            events = [f"negedge {edge[1:]}" if edge.startswith("!") else f"posedge {edge}"]
            events += [f"posedge {control}_{true_state}" for control, _ in controls]
            branches.append(("", expression(state["next_state"])))
            body.append(f"  always @({' or '.join(events)})")
        else:
            branches.append((expression(state["enable"]), expression(state["data_in"])))
            body.append("  always @*")
        for number, (condition, value) in enumerate(branches):
            keyword = "if" if number == 0 else "else if"
            if condition:
                body.append(f"    {keyword} ({condition}) {true_state} <= {value};")
            else:
                body.append(f"    {'else ' if number else ''}{true_state} <= {value};")
        body.append(f"  wire {false_state} = ~{true_state};")

    # Outputs
    for _, (pin,), pin_attributes, _ in pins:
        if pin_attributes.get("direction") != "output" or pin == roles.get("clock_gate_out_pin"):
            continue
        function = pin_attributes.get("function")
        if function is None:
            continue
        value = expression(function)
        if "three_state" in pin_attributes:
            value = f"({expression(pin_attributes['three_state'])}) ? 1'bz : {value}"
        body.append(f"  assign {pin} = {value};")

    # Only the outputs are traced, which is all that power analysis reads.
    # Verilator keeps each cell's scope in the trace after inlining it.
    names = ports["output"] + ports["input"] + ports["inout"]
    declarations = [f"  output {pin};" for pin in ports["output"]]
    declarations += ["  /*verilator tracing_off*/"]
    declarations += [f"  input {pin};" for pin in ports["input"]] + [f"  inout {pin};" for pin in ports["inout"]]
    return [f"module {name} ({', '.join(names)});", *declarations, *body, "  /*verilator tracing_on*/",
            "endmodule", ""]


def write_cell_models(liberty, path):
    library = liberty_groups(liberty.read_text())
    cells = [group for group in library[3][0][3] if group[0] == "cell"]
    if not cells:
        raise ValueError(f"no cells in {liberty}")
    lines = ["// Cell models from the Liberty functions", "`timescale 1ns/1ps", ""]
    for cell in cells:
        lines += cell_model(cell)
    path.write_text("\n".join(lines))
    return len(cells)


# =============================================================================
# Workload on the netlist
# =============================================================================
def build_bench(arguments, design, netlist):
    out = arguments.out
    bench = design["bench"]
    models = out / "cells.v"
    write_cell_models(arguments.liberty, models)

    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M)))
    sram_files = [srams / f"{macro}.v" for macro in macros] + [srams / name for name in SRAM_MODELS]
    bench_files = [Path(name) for name in bench["files"]]
    missing = [str(path) for path in sram_files + bench_files if not path.is_file()]
    if missing:
        fail("missing files: " + ", ".join(missing))

    (out / "main.cpp").write_text(MAIN_CPP.replace("VTOP", f"V{bench['top']}"))

    # Only the design is traced. Tracing the bench's tasks also stops
    # Verilator 5.046 with an internal error (V3Localize) on this netlist.
    (out / "trace.vlt").write_text("`verilator_config\n"
                                   f'tracing_off -scope "{bench["top"]}"\n'
                                   f'tracing_on -scope "{bench["top"]}.dut*"\n'
                                   'tracing_off -file "*_core_behavioral_*"\n')

    # The netlist's own wires are left out of the trace, since each one is
    # also a traced cell output.
    lines = netlist.read_text().splitlines(keepends=True)
    wires = [number for number, line in enumerate(lines) if re.match(r"\s*wire\s", line)]
    if not wires or wires[-1] - wires[0] + 1 != len(wires):
        fail(f"{netlist}: the wire declarations are not one block")
    lines.insert(wires[-1] + 1, "/*verilator tracing_on*/\n")
    lines.insert(wires[0], "/*verilator tracing_off*/\n")
    traced_netlist = out / "ctb_traced.v"
    traced_netlist.write_text("".join(lines))

    # Slow-path code (trace declarations, set-up of some 60,000 cells) is
    # compiled at -O0, because at -O1 one of its files took over 12 minutes.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(THREADS), "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", bench["top"], "--Mdir", str(out / "obj"),
               "-o", "bench", str((out / "main.cpp").resolve()), str(out / "trace.vlt")]
    command += [f"-I{directory}" for directory in bench.get("inc", [])]
    command += [f"-D{define}" for define in bench.get("defines", [])]
    command += [str(models), str(traced_netlist)] + [str(path) for path in sram_files + bench_files]
    built = run(command, out / "verilator.log")
    binary = out / "obj" / "bench"
    if built.returncode != 0 or not binary.is_file():
        print("\n".join(built.stdout.splitlines()[-30:]))
        fail(f"verilator stopped with code {built.returncode}")
    return binary


def run_bench(arguments, binary, windows, log):
    plusargs = [arguments.workload, f"+period_ns={arguments.period_ns}"]
    environment = dict(os.environ, IDLE_POWER_WINDOWS=windows)
    result = run([str(binary.resolve()), *plusargs], log, environment)
    lines = result.stdout.splitlines()
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    if result.returncode == 3:
        fail(f"the run ended before its trace windows closed ({log})")
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"the bench stopped with code {result.returncode} ({log})")
    # Verilator's own notes, such as the one on $finish, start with "- "
    printed = [line.strip() for line in lines if not line.startswith("- ")]
    if "BENCH FAIL" in printed or not printed or printed[-1] != "BENCH PASS":
        print("\n".join(lines[-20:]))
        fail(f"the workload run did not end with BENCH PASS ({log})")
    wanted = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")]
    absent = [name for name in wanted if name not in figures]
    if absent:
        fail("the bench printed no FIGURE " + ", ".join(absent))
    for window in WINDOWS:
        if figures[f"{window}_end_ns"] <= figures[f"{window}_start_ns"]:
            fail(f"the {window} window is empty")
    return figures


# =============================================================================
# Power
# =============================================================================
# Verilator writes one NET line per traced bit. The timer's SAIF reader takes
# no instance name that holds a divider or a bracket, so the activity of each
# port and cell output is passed on as transitions per ns and duty instead.
SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")
SAIF_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def netlist_ports(netlist):
    ports = set()
    for low, high, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                      netlist.read_text(), re.M):
        if not low:
            ports.add(name)
            continue
        for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
            ports.add(f"{name}[{bit}]")
    if not ports:
        fail(f"{netlist} declares no port")
    return ports


# Verilator counts T1 and TC from the moment that the file is opened, but
# gives T0 and DURATION from time 0, so the window's length is DURATION less
# the window's start. Brackets of bus bits come escaped.
def saif_activity(saif, scope, ports, start_ns, end_ns, target):
    design = scope.split("/")
    window_ns = None
    unit_ns = None
    path = []
    in_net = False
    closed = False
    rows = []
    for number, line in enumerate(saif.read_text().splitlines(), 1):
        text = line.strip()
        where = f"{saif} line {number}"
        if closed and text:
            fail(f"{where}: text after the end of the file")
        if not text or text.startswith("//") or text == "(SAIFILE":
            continue
        header = re.fullmatch(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) (.*)\)", text)
        net = SAIF_NET.fullmatch(text)
        if header and header.group(1) == "TIMESCALE":
            timescale = re.fullmatch(r"(\d+)\s*([munpf]?s)", header.group(2))
            if not timescale:
                fail(f"{where}: unparsed line: {text}")
            unit_ns = int(timescale.group(1)) * SAIF_UNITS_NS[timescale.group(2)]
        elif header and header.group(1) == "DURATION":
            if unit_ns is None:
                fail(f"{where}: DURATION before TIMESCALE")
            window_ns = int(header.group(2)) * unit_ns - start_ns
            if abs(window_ns - (end_ns - start_ns)) > WINDOW_SLACK_NS:
                fail(f"{saif} spans {window_ns:.1f} ns, its window {end_ns - start_ns} ns")
        elif header:
            continue
        elif text.startswith("(INSTANCE "):
            path.append(text.split(" ", 1)[1])
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif path:
                path.pop()
            else:
                closed = True
        elif in_net and net:
            name, _, high, _, _, _, transitions = net.groups()
            name = name.replace("\\[", "[").replace("\\]", "]")
            if path == design and name in ports:
                kind, instance, pin = "port", name, "-"
            elif len(path) == len(design) + 1 and path[:-1] == design:
                kind, instance, pin = "pin", path[-1], name
            else:
                continue
            if window_ns is None:
                fail(f"{where}: no DURATION before the first net")
            rows.append(f"{kind}\t{instance}\t{pin}\t{int(transitions) / window_ns:.6e}\t"
                        f"{min(int(high) * unit_ns / window_ns, 1.0):.6f}\n")
        else:
            fail(f"{where}: unparsed line: {text}")
    if not closed:
        fail(f"{saif} ends before its last bracket")
    if not any(row.startswith("pin") for row in rows):
        fail(f"{saif} has no cell output under the scope {scope}")
    target.write_text("".join(rows))
    return {row.split("\t")[1]: float(row.split("\t")[3]) for row in rows if row.startswith("port")}


def window_power(arguments, window, saif, start_ns, end_ns):
    activity = arguments.out / f"{window}.activity.tsv"
    ports = saif_activity(saif, arguments.scope, arguments.ports, start_ns, end_ns, activity)

    # clk_mac must run at the period of the constraints, two edges a period
    expected = 2.0 / float(arguments.period_ns)
    if abs(ports.get("clk_mac", 0.0) - expected) > 0.01 * expected:
        fail(f"{window}: clk_mac makes {ports.get('clk_mac', 0.0):.4f} transitions per ns in {saif}, "
             f"{expected:.4f} expected")
    log = arguments.out / f"power_{window}.log"
    text = openroad("power", arguments, log, IDLE_POWER_ACTIVITY=str(activity), IDLE_POWER_SPEF=str(arguments.spef))
    groups = {}
    for line in text.splitlines():
        match = re.fullmatch(r"IDLE_POWER group (\w+) (\S+)", line.strip())
        if match:
            groups[match.group(1)] = float(match.group(2))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        fail(f"{window}: report_power groups missing ({log})")
    parasitics = re.search(r"^IDLE_POWER parasitics (\d+) (\d+)$", text, re.M)
    if not parasitics:
        fail(f"{window}: no count of drivers without parasitics ({log})")
    if parasitics.groups() != ("0", "0"):
        fail(f"{window}: {parasitics.group(1)} drivers with loads have no parasitics and {parasitics.group(2)} "
             f"have only some, so {arguments.spef} does not fit the database")
    missing = re.search(r"^IDLE_POWER missing (\d+)$", text, re.M)
    if not missing or missing.group(1) != "0":
        fail(f"{window}: {missing.group(1) if missing else 'an unknown number of'} pins of the activity file "
             f"are not in the database ({log})")
    annotated = re.search(r"^IDLE_POWER annotated (\d+) of (\d+)$", text, re.M)
    if not annotated:
        fail(f"{window}: no count of annotated outputs ({log})")
    trees = [line.split(" ", 2)[2] for line in text.splitlines() if line.startswith("IDLE_POWER tree ")]
    if not trees:
        fail(f"{window}: no clock network by tree ({log})")
    (arguments.out / f"{window}.clock_trees.tsv").write_text("".join(tree + "\n" for tree in trees))
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    return [f"{cells:.6e}", f"{groups['Macro']:.6e}", annotated.group(1), annotated.group(2)]


# Clock network power by tree and kind of cell, in both windows
def print_clock_trees(out):
    power = {}
    for window in WINDOWS:
        for line in (out / f"{window}.clock_trees.tsv").read_text().splitlines():
            tree, kind, count, watts = line.split("\t")
            power.setdefault((tree, kind), {"count": int(count)})[window] = float(watts)
    print(f"{'Tree':<36s} {'Cells':<7s} {'Count':>5s} {'Full mW':>8s} {'Idle mW':>8s}")
    for (tree, kind), entry in sorted(power.items(), key=lambda item: -item[1].get("idle", 0.0)):
        print(f"{tree:<36s} {kind:<7s} {entry['count']:>5d} {1e3 * entry.get('full', 0.0):>8.4f} "
              f"{1e3 * entry.get('idle', 0.0):>8.4f}")


def measure(arguments):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    for path, what in ((arguments.odb, "routed database"), (arguments.spef, "nominal SPEF"),
                       (arguments.design, "design description"), (arguments.liberty, "Liberty file")):
        if not path.is_file():
            fail(f"the {what} {path} is missing")
    design = json.loads(arguments.design.read_text())
    arguments.scope = arguments.scope or f"TOP/{design['bench']['top']}/dut"
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Netlist, bench and window times
    netlist = arguments.out / "ctb.v"
    openroad("netlist", arguments, arguments.out / "netlist.log", IDLE_POWER_NETLIST=str(netlist))
    arguments.ports = netlist_ports(netlist)
    binary = build_bench(arguments, design, netlist)
    figures = run_bench(arguments, binary, "", arguments.out / "workload.log")

    # Traced run over both windows
    files = {window: arguments.out / f"{window}.saif" for window in WINDOWS}
    for path in files.values():
        path.unlink(missing_ok=True)
    order = sorted(WINDOWS, key=lambda window: figures[f"{window}_start_ns"])
    if figures[f"{order[0]}_end_ns"] > figures[f"{order[1]}_start_ns"]:
        fail("the full-load and idle windows overlap")
    windows = ",".join(f"{files[window].resolve()}:{figures[window + '_start_ns']}:{figures[window + '_end_ns']}"
                       for window in order)
    traced = run_bench(arguments, binary, windows, arguments.out / "workload_traced.log")
    if traced != figures:
        fail("the traced run gave other FIGURE lines than the first")

    rows = []
    for window in WINDOWS:
        if not files[window].is_file():
            fail(f"the traced run wrote no {files[window]}")
        rows.append([window, str(figures[f"{window}_start_ns"]), str(figures[f"{window}_end_ns"]),
                     *window_power(arguments, window, files[window], figures[f"{window}_start_ns"],
                                   figures[f"{window}_end_ns"])])
    print_clock_trees(arguments.out)
    measured = arguments.out / "idle_power.tsv"
    measured.write_text("".join("\t".join(row) + "\n" for row in rows))
    return rows


# =============================================================================
# Judge
# =============================================================================
def read_rows(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return [line.split("\t") for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def judge(rows):
    results = {}
    for row in rows:
        if len(row) != 7 or row[0] not in WINDOWS or row[0] in results:
            fail(f"unparsed row: {' '.join(row)}")
        try:
            start, end, annotated, outputs = int(row[1]), int(row[2]), int(row[5]), int(row[6])
            cells, macros = float(row[3]), float(row[4])
        except ValueError:
            fail(f"unparsed row: {' '.join(row)}")
        results[row[0]] = (start, end, cells, macros, annotated, outputs)
    absent = [window for window in WINDOWS if window not in results]
    if absent:
        fail("no figures for the " + " and ".join(absent) + " window")

    faults = []
    for window in WINDOWS:
        start, end, cells, macros, annotated, outputs = results[window]
        share = annotated / outputs if outputs else 0.0
        print(f"{window:<5s} {start:>9d} to {end:>9d} ns  cells {cells * 1e3:9.4f} mW  "
              f"macros {macros * 1e3:9.4f} mW  annotated {annotated} of {outputs} outputs")
        if share < ANNOTATED_MIN:
            faults.append(f"{window}: only {100 * share:.1f}% of cell outputs have activity from the VCD")
        if cells <= 0.0:
            faults.append(f"{window}: no standard-cell power")
    if faults:
        for fault in faults:
            print(fault)
        fail(f"{len(faults)} windows could not be judged")

    ratio = results["idle"][2] / results["full"][2]
    if ratio > IDLE_LIMIT:
        fail(f"idle standard-cell power is {100 * ratio:.1f}% of full load, limit {100 * IDLE_LIMIT:.0f}%")
    print(f"idle-power: PASS idle standard-cell power is {100 * ratio:.1f}% of full load, "
          f"limit {100 * IDLE_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power of ctb against full load.")
    parser.add_argument("--odb", type=Path, default=Path("build/flow/ctb/finish.odb"))
    parser.add_argument("--spef", type=Path, default=Path("build/flow/ctb/finish.spef"),
                        help="the SPEF of the database at nominal RC")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--workload", default="+test=workload")
    parser.add_argument("--period-ns", default="8.0")
    parser.add_argument("--scope", help="the design's scope in the SAIF file, by default TOP/BENCH/dut")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/missing")) / "ihp-sg13g2" / "libs.ref" /
                        "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--out", type=Path, default=Path("build/checks/idle_power"))
    parser.add_argument("--measured", type=Path, help="judge these rows instead of measuring")
    arguments = parser.parse_args()

    judge(read_rows(arguments.measured) if arguments.measured else measure(arguments))


if __name__ == "__main__":
    main()

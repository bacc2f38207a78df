import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import textwrap

import odb

from openroad_session import Session, ToolError, library_name

CORNERS = {
    "slow": ("LIB_SLOW", "RCX_RULES_MAX", "max RC"),
    "typical": ("LIB_TYPICAL", "RCX_RULES_NOM", "nominal RC"),
    "fast": ("LIB_FAST", "RCX_RULES_MIN", "min RC"),
}
MODES = {"func": "SDC_FUNC", "shift": "SDC_SHIFT"}
CLOCK_PORTS = ("clk", "pclk")
NUMBER = r"-?\d+\.\d+"
PREFIX = "sky130_fd_sc_hd__"
ROLES = ("port", "trunk", "gate", "subtree", "branch", "padding", "leaf")

# A register reached from a port only at its asynchronous set or reset is no port register, because
# the reset ports carry no input delay and are bounded by set_max_delay instead.
ASYNC_PINS = {"RESET_B", "SET_B"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--report-dir", required=True)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--handoff", help="folder of the hand-off views, for the timing models' latency")
    parser.add_argument("--short-net", type=float, default=100.0,
                        help="um; a buffer that drives one tree cell over less wire is counted as padding")
    return parser.parse_args()


# LAYOUT AND PARASITICS

def load(session, options):
    cell_libraries = [os.environ[CORNERS[corner][0]] for corner in options.corners]
    sram_libraries = os.environ["SRAM_FLOW_LIBS"].split()
    session.read_layout(options.def_file, cell_libraries[:1] + sram_libraries, cell_libraries[1:])
    for corner in options.corners:
        spef = os.path.join(options.report_dir, f"clock_tree_paths_{corner}.spef")
        session.extract(os.environ[CORNERS[corner][1]], spef)
        session.run(f"read_spef -name {corner} {spef}")

    for mode, sdc in MODES.items():
        session.run(f"read_sdc -mode {mode} {os.environ[sdc]}")
    sram_names = " ".join(library_name(path) for path in sram_libraries)
    for mode in MODES:
        for corner in options.corners:
            cells = library_name(os.environ[CORNERS[corner][0]])
            session.run(f"define_scene {mode}_{corner} -mode {mode} -liberty {{{cells} {sram_names}}} -spef {corner}")
    for mode in MODES:
        session.run(f"set_mode {mode}; set_propagated_clock [all_clocks]")


# TREE FROM THE LAYOUT

def sta_name(name):
    return name.replace("\\", "")


def centre(inst, units):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


class Tree:
    def __init__(self, block, port):
        self.port = port
        self.units = block.getDbUnitsPerMicron()
        self.cells = {}
        self.nets = {}
        self.sinks = {}
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise ToolError(f"port {port} has no net")
        box = bterm.getBBox()
        self.pin = ((box.xMin() + box.xMax()) / 2 / self.units, (box.yMin() + box.yMax()) / 2 / self.units)
        self.root = bterm.getNet().getName()
        self.walk(bterm.getNet(), None, 0)
        self.weight = collections.Counter()
        for sink in self.sinks.values():
            cell = sink["parent"]
            while cell is not None:
                self.weight[cell] += 1
                cell = self.cells[cell]["parent"]

    def walk(self, net, driver, level):
        wire = net.getWire()
        record = {"length": wire.getLength() / self.units if wire else None, "driver": driver,
                  "cells": [], "sinks": [], "layers": self.layers(wire) if wire else {}}
        self.nets[net.getName()] = record
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getType() == "CORE_ANTENNACELL":
                continue
            name = inst.getName()
            outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None
                       and out.getNet().getSigType() == "CLOCK"]
            if outputs:
                master = inst.getMaster().getName()
                self.cells[name] = {"kind": master.removeprefix(PREFIX), "level": level + 1, "parent": driver,
                                    "input": iterm.getMTerm().getName(), "output": outputs[0].getMTerm().getName(),
                                    "net": outputs[0].getNet().getName(), "at": centre(inst, self.units),
                                    "gate": "dlclkp" in master}
                record["cells"].append(name)
                self.walk(outputs[0].getNet(), name, level + 1)
            else:
                pin = f"{name}/{iterm.getMTerm().getName()}"
                self.sinks[pin] = {"parent": driver, "macro": inst.getMaster().isBlock(),
                                   "kind": inst.getMaster().getName().removeprefix(PREFIX),
                                   "at": centre(inst, self.units)}
                record["sinks"].append(pin)

    # A segment's box runs half a width past each end of its centre line.
    def layers(self, wire):
        lengths = collections.Counter()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                if piece.shape.isVia():
                    continue
                box = piece.shape.getBox()
                length = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
                lengths[piece.shape.getTechLayer().getName()] += length / self.units
        return lengths

    def chain(self, pin):
        cells = []
        cell = self.sinks[pin]["parent"]
        while cell is not None:
            cells.append(cell)
            cell = self.cells[cell]["parent"]
        return cells[::-1]

    def gate_of(self, pin):
        return next((cell for cell in self.chain(pin) if self.cells[cell]["gate"]), None)

    def path_wire(self, pin):
        return sum(self.nets[self.cells[cell]["net"]]["length"] or 0 for cell in self.chain(pin)) + \
            (self.nets[self.root]["length"] or 0)

    def is_trunk(self, cell):
        return 2 * self.weight[cell] >= len(self.sinks)

    def is_padding(self, cell, short_net):
        net = self.nets[self.cells[cell]["net"]]
        return (not self.cells[cell]["gate"] and not net["sinks"] and len(net["cells"]) == 1
                and (net["length"] or 0) < short_net)

    def below(self, cell):
        found = []
        for child in self.nets[self.cells[cell]["net"]]["cells"]:
            found += [child] + self.below(child)
        return found

    def sinks_below(self, cell):
        pins = list(self.nets[self.cells[cell]["net"]]["sinks"])
        for child in self.below(cell):
            pins += self.nets[self.cells[child]["net"]]["sinks"]
        return pins


# ARRIVALS

sink_times = {}


def sink_arrivals(session, scene, tree):
    if (scene, tree.port) not in sink_times:
        sink_times[scene, tree.port] = arrivals(session, scene, list(tree.sinks))
    return sink_times[scene, tree.port]


def arrivals(session, scene, pins):
    mode = scene.split("_")[0]
    names = " ".join(f"{{{pin}}}" for pin in pins)
    text = session.capture(f"set_mode {mode}\n"
                           f"foreach name {{{names}}} {{\n"
                           "  puts \"pin $name\"\n"
                           f"  report_arrival -scene {scene} -digits 4 [get_pins $name]\n"
                           "}")
    pattern = re.compile(r"^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$")
    found = {}
    pin = None
    for line in text.splitlines():
        if line.startswith("pin "):
            pin = line[4:]
        elif pin and pin not in found and (match := pattern.match(line)):
            rise_early, rise_late, fall_early, fall_late = match.groups()[1:]
            early, late = (rise_early, rise_late) if rise_late != "---" else (fall_early, fall_late)
            if late != "---":
                found[pin] = (float(early), float(late))
    return found


def clock_edges(session):
    edges = {}
    for mode in MODES:
        text = session.capture(f"set_mode {mode}\n"
                               "foreach clock [all_clocks] {\n"
                               "  puts \"[get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]\"\n"
                               "}")
        for line in text.splitlines():
            name, edge = line.split()
            edges[mode, name] = float(edge)
    return edges


def net_capacitance(session, scene, net):
    text = session.capture(f"report_net -scene {scene} -digits 5 {{{net}}}")
    found = {}
    for key in ("Pin", "Wire", "Total"):
        match = re.search(rf"^\s*{key} capacitance: ({NUMBER})(?:-({NUMBER}))?", text, re.M)
        if not match:
            raise ToolError(f"no {key.lower()} capacitance for net {net} in {scene}")
        found[key.lower()] = max(float(value) for value in match.groups() if value) * 1000
    return found


# PORT REGISTERS

def port_registers(session, mode):
    text = session.capture(f"set_mode {mode}\n"
                           "set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]\n"
                           "foreach port [all_inputs] {\n"
                           "  if {[get_full_name $port] in $clock_ports} continue\n"
                           "  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {\n"
                           "    puts \"in [get_full_name $pin]\"\n"
                           "  }\n"
                           "}\n"
                           "foreach port [all_outputs] {\n"
                           "  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {\n"
                           "    puts \"out [get_full_name $pin]\"\n"
                           "  }\n"
                           "}")
    cells = set()
    for line in text.splitlines():
        side, _, pin = line.partition(" ")
        if "/" not in pin:
            continue
        cell, name = pin.rsplit("/", 1)
        if side == "in" and name in ASYNC_PINS:
            continue
        cells.add(cell)
    return cells


# TIMING MODELS

def braced_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise ToolError("unbalanced braces in timing model")


def model_latency(handoff, corner):
    path = os.path.join(handoff, f"bormio_cmp_{corner}.lib")
    if not os.path.isfile(path):
        return None
    with open(path) as source:
        text = source.read()
    found = {}
    for port in CLOCK_PORTS:
        start = re.search(rf'^\s*pin\s*\(\s*"?{port}"?\s*\)', text, re.M)
        if not start:
            raise ToolError(f"{path} has no pin {port}")
        block = braced_block(text, start.start())
        capacitance = re.search(rf"^\s*capacitance\s*:\s*({NUMBER})", block, re.M)
        figures = {"capacitance": float(capacitance.group(1)) * 1000 if capacitance else None}
        for side in ("min", "max"):
            timing = re.search(rf"timing_type\s*:\s*{side}_clock_tree_path\s*;.*?cell_rise\s*\((\w+)\)\s*\{{\s*"
                               r'values\s*\(\s*"([^"]+)"', block, re.S)
            if not timing:
                raise ToolError(f"{path} has no {side}_clock_tree_path on {port}")
            template = re.search(rf"lu_table_template\s*\(\s*{timing.group(1)}\s*\)\s*\{{[^}}]*?"
                                 r'index_1\s*\(\s*"([^"]+)"', text)
            if not template:
                raise ToolError(f"{path}: no index for the {side}_clock_tree_path table of {port}")
            index = [float(value) for value in template.group(1).split(",")]
            values = [float(value) for value in timing.group(2).split(",")]
            if len(index) != len(values) or index[0] != 0:
                raise ToolError(f"{path}: the {side}_clock_tree_path table of {port} does not start at zero slew")
            figures[side] = values[0]
            figures[f"{side}_table"] = (index, values)
        found[port] = figures
    return found


def lookup(table, slew):
    index, values = table
    if slew > index[-1]:
        raise ToolError(f"pin slew {slew:.3f} ns lies beyond the model's table ({index[-1]:.3f} ns)")
    for number in range(len(index) - 1):
        if slew <= index[number + 1]:
            share = (slew - index[number]) / (index[number + 1] - index[number])
            return values[number] + share * (values[number + 1] - values[number])


# The clock tree path of a model starts at its pin. An integrator's timer adds the delay of the
# port's driver into the pin capacitance and reads the table at the driver's slew, so the model is
# placed in a one-cell top behind the driving cell of the hand-off's functional constraints.
def port_drivers(handoff):
    path = os.path.join(handoff, "bormio_cmp_func.sdc")
    if not os.path.isfile(path):
        raise ToolError(f"no functional constraints in {handoff}")
    drivers = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^set_driving_cell (.*) \[get_ports \{(\w+)\}\]$", line.strip())
            if match and match.group(2) in CLOCK_PORTS:
                drivers[match.group(2)] = match.group(1)
    missing = [port for port in CLOCK_PORTS if port not in drivers]
    if missing:
        raise ToolError(f"{path} sets no driving cell on {missing[0]}")
    return drivers


def model_in_context(handoff, corner, model, report_dir):
    drivers = port_drivers(handoff)
    ports = " ".join(CLOCK_PORTS)
    connections = ", ".join(f".{port}({port})" for port in CLOCK_PORTS)
    script = [f"read_liberty {os.environ[CORNERS[corner][0]]}",
              f"read_liberty {os.path.abspath(os.path.join(handoff, f'bormio_cmp_{corner}.lib'))}",
              "read_verilog top.v", "link_design top"]
    script += [f"create_clock -name {port} -period 10 [get_ports {port}]" for port in CLOCK_PORTS]
    script += ["set_propagated_clock [all_clocks]"]
    script += [f"set_driving_cell {drivers[port]} [get_ports {port}]" for port in CLOCK_PORTS]
    script += [f"foreach port {{{ports}}} {{",
               "  set pin [get_pins u_block/$port]",
               "  puts \"pin $port [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]\"",
               "}"]
    # sta 3.1.0 ends with a segmentation fault when a pin's arrival is asked for before its slew.
    with tempfile.TemporaryDirectory(dir=report_dir) as folder:
        with open(os.path.join(folder, "top.v"), "w") as netlist:
            netlist.write(f"module top ({', '.join(CLOCK_PORTS)});\n  input {', '.join(CLOCK_PORTS)};\n"
                          f"  bormio_cmp u_block ({connections});\nendmodule\n")
        with open(os.path.join(folder, "context.tcl"), "w") as source:
            source.write("\n".join(script) + "\n")
        run = subprocess.run(["sta", "-no_splash", "-exit", "context.tcl"], cwd=folder, capture_output=True, text=True)
    found = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "pin":
            found[words[1]] = (float(words[3]), float(words[2]))
    if run.returncode != 0 or set(found) != set(CLOCK_PORTS):
        raise ToolError(f"the {corner} model in context gave no pin timing:\n{run.stdout}{run.stderr}")
    for port, (arrival, slew) in found.items():
        model[port].update({"driver": arrival, "slew": slew,
                            "context_min": arrival + lookup(model[port]["min_table"], slew),
                            "context_max": arrival + lookup(model[port]["max_table"], slew)})


# TABLES

def cell(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}" if isinstance(value, float) else str(value)


def table(heads, rows):
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    lines = [heads, ["-" * width for width in widths], *rows]
    return "\n".join("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 100)


def write(path, title, parts):
    text = "\n\n".join([title, *parts]) + "\n" + "".join(f"FAIL {message}\n" for message in failures)
    with open(path, "w") as report:
        report.write(text)
    print(text)


# CELLS BY KIND AND LEVEL

def cells_report(trees, options):
    parts = []
    for port, tree in trees.items():
        kinds = collections.Counter(record["kind"] for record in tree.cells.values())
        padding = collections.Counter(tree.cells[name]["kind"] for name in tree.cells
                                      if tree.is_padding(name, options.short_net))
        macros = sum(1 for sink in tree.sinks.values() if sink["macro"])
        parts.append(paragraph(f"""{port}: {len(tree.cells)} tree cells over {len(tree.sinks) - macros}
            register clock pins and {macros} macro clock pins, {sum(record['length'] or 0 for record in
            tree.nets.values()) / 1000:.1f} mm of routed clock wire. Padding cells, which drive a single
            tree cell over less than {options.short_net:g} um, number {sum(padding.values())}."""))
        names = sorted(kinds)
        parts.append(table(["kind", "cells", "padding"], [[name, str(kinds[name]), str(padding[name])]
                                                          for name in names]))
        upper = collections.Counter()
        leaf = collections.Counter()
        for record in tree.nets.values():
            (leaf if record["sinks"] else upper).update(record["layers"])
        parts.append(paragraph(f"""Routed wire of {port} by layer in mm, on the nets between tree cells and on
            the nets that reach sinks."""))
        parts.append(table(["layer", "between cells", "to sinks"],
                           [[layer, cell(upper[layer] / 1000, 1), cell(leaf[layer] / 1000, 1)]
                            for layer in sorted(upper.keys() | leaf.keys())]))
        levels = collections.defaultdict(collections.Counter)
        for record in tree.cells.values():
            levels[record["level"]][record["kind"]] += 1
        sinks_at = collections.Counter(tree.cells[sink["parent"]]["level"] if sink["parent"] else 0
                                       for sink in tree.sinks.values())
        parts.append(table(["level", *names, "sinks driven"],
                           [[str(level), *(str(levels[level][name] or "") for name in names),
                             str(sinks_at[level] or "")] for level in sorted(set(levels) | set(sinks_at))]))

        registers = [sink for sink in tree.sinks.values() if not sink["macro"]]
        centroid = (sum(sink["at"][0] for sink in registers) / len(registers),
                    sum(sink["at"][1] for sink in registers) / len(registers))
        top = [name for name, record in tree.cells.items() if record["level"] <= 3]
        rows = [["port", port, "-", f"{tree.pin[0]:.0f}, {tree.pin[1]:.0f}",
                 cell(tree.nets[tree.root]["length"], 0), "1"]]
        for name in sorted(top, key=lambda name: (tree.cells[name]["level"], name)):
            record = tree.cells[name]
            net = tree.nets[record["net"]]
            rows.append([str(record["level"]), name, record["kind"], f"{record['at'][0]:.0f}, {record['at'][1]:.0f}",
                         cell(net["length"], 0), str(len(net["cells"]) + len(net["sinks"]))])
        parts.append(paragraph(f"""Root and trunk of {port}, with the centroid of its register clock pins at
            ({centroid[0]:.0f}, {centroid[1]:.0f}) um. Wire is the routed length of the net that each cell
            drives."""))
        parts.append(table(["level", "cell", "kind", "at (um)", "wire (um)", "loads"], rows))

        gates = [name for name, record in tree.cells.items() if record["gate"]]
        if gates:
            rows = []
            for name in sorted(gates, key=lambda name: -len(tree.sinks_below(name))):
                record = tree.cells[name]
                pins = [tree.sinks[pin] for pin in tree.sinks_below(name)]
                xs = [pin["at"][0] for pin in pins]
                ys = [pin["at"][1] for pin in pins]
                middle = (sum(xs) / len(xs), sum(ys) / len(ys))
                depth = max(tree.cells[pin_record["parent"]]["level"] for pin_record in pins) - record["level"] + 1
                rows.append([name, record["kind"], str(record["level"]),
                             f"{record['at'][0]:.0f}, {record['at'][1]:.0f}", str(len(pins)),
                             f"{middle[0]:.0f}, {middle[1]:.0f}",
                             f"{abs(middle[0] - record['at'][0]) + abs(middle[1] - record['at'][1]):.0f}",
                             f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f}", str(len(tree.below(name))),
                             str(depth)])
            parts.append(paragraph(f"""Clock gates of {port}. Distance is Manhattan, from the gate to the
                centroid of the sinks behind it, and span is their bounding box. Depth counts the gate and the
                cells below it down to its deepest sink."""))
            parts.append(table(["gate", "kind", "level", "at (um)", "sinks", "centroid (um)", "distance (um)",
                                "span (um)", "cells below", "depth"], rows))
    return parts


# PATHS AT SS

def path_table(session, tree, scene, pin, options, edge):
    cells = tree.chain(pin)
    pins = [f"{name}/{tree.cells[name][side]}" for name in cells for side in ("input", "output")] + [pin]
    times = arrivals(session, scene, pins)
    missing = [name for name in pins if name not in times]
    if missing:
        fail(f"no arrival at {missing[0]} in {scene}")
        return None
    late = {name: times[name][1] - edge for name in pins}
    gate = tree.gate_of(pin)
    below_gate = False
    rows = []
    shares = collections.Counter()
    wires = collections.Counter()
    first = pins[0]
    shares["port"] = late[first]
    rows.append(["0", tree.port, "port", "-", tree.root, cell(tree.nets[tree.root]["length"], 0),
                 *capacitance_cells(session, scene, tree.root), "1", cell(late[first]), "port"])
    for index, name in enumerate(cells):
        record = tree.cells[name]
        net = tree.nets[record["net"]]
        entry, exit = pins[2 * index], pins[2 * index + 1]
        following = pins[2 * index + 2]
        if record["gate"]:
            role = "gate"
        elif tree.is_padding(name, options.short_net):
            role = "padding"
        elif index == len(cells) - 1:
            role = "leaf"
        elif below_gate:
            role = "subtree"
        else:
            role = "trunk" if tree.is_trunk(name) else "branch"
        below_gate = below_gate or record["gate"]
        shares[role] += late[following] - late[entry]
        wires[role] += net["length"] or 0
        rows.append([str(record["level"]), name, record["kind"], cell(late[exit] - late[entry]), record["net"],
                     cell(net["length"], 0), *capacitance_cells(session, scene, record["net"]),
                     str(len(net["cells"]) + len(net["sinks"])), cell(late[following]), role])
    sink = tree.sinks[pin]
    distance = abs(sink["at"][0] - tree.pin[0]) + abs(sink["at"][1] - tree.pin[1])
    summary = {"pin": pin, "arrival": late[pin], "gate": gate, "levels": len(cells), "distance": distance,
               "wire": tree.path_wire(pin), "shares": shares, "wires": wires}
    heads = ["level", "cell", "kind", "cell delay", "drives net", "wire (um)", "wire cap (fF)",
             "total cap (fF)", "loads", "arrival", "role"]
    return summary, table(heads, rows)


def capacitance_cells(session, scene, net):
    try:
        found = net_capacitance(session, scene, net)
    except ToolError as error:
        fail(str(error))
        return ["-", "-"]
    return [cell(found["wire"], 1), cell(found["total"], 1)]


def breakdown(summary):
    return table(["part", "delay (ns)", "share", "wire (um)"],
                 [[role, cell(summary["shares"][role]), f"{100 * summary['shares'][role] / summary['arrival']:.0f}%",
                   cell(summary["wires"][role], 0)] for role in ROLES] +
                 [["sum", cell(sum(summary["shares"].values())), "100%", cell(sum(summary["wires"].values()), 0)]])


def paths_report(session, trees, options, edges):
    scene = "func_slow"
    parts = [paragraph(f"""Paths of the clock's rising edge at ss in mode func, from the port to a sink, with
        the late arrival in ns after the port's edge (derates included). Each row is one cell and the net it
        drives. Cell delay runs from the cell's input to its output, and the arrival is that at the next
        cell's input, or at the sink. Each cell and its net take one role. A cell is padding where it drives
        a single tree cell over less than {options.short_net:g} um, trunk where at least half of the clock's
        sinks lie below it, subtree below a clock gate and branch elsewhere, and leaf is the last buffer.
        Port is the arrival at the root buffer. Wire is the routed length of the whole net, with all its
        branches, and path wire sums it over the path.""")]
    summaries = []
    for port, tree in trees.items():
        edge = edges["func", port]
        times = sink_arrivals(session, scene, tree)
        if len(times) < len(tree.sinks):
            fail(f"{len(tree.sinks) - len(times)} of {len(tree.sinks)} {port} sinks have no arrival in {scene}")
        if not times:
            continue
        registers = [pin for pin in times if not tree.sinks[pin]["macro"]]
        chosen = [("latest register", max(registers, key=lambda pin: times[pin][1]))]
        if port == "clk":
            chosen.append(("longest path wire", max(registers, key=tree.path_wire)))
            macros = collections.defaultdict(list)
            for pin in times:
                if tree.sinks[pin]["macro"]:
                    macros[pin.rsplit("/", 1)[0]].append(pin)
            for macro in sorted(macros):
                chosen.append(("macro", max(macros[macro], key=lambda pin: times[pin][1])))
        for label, pin in chosen:
            result = path_table(session, tree, scene, pin, options, edge)
            if result is None:
                continue
            summary, text = result
            summary["label"] = label
            summary["port"] = port
            summaries.append(summary)
            gate = summary["gate"] or "none"
            parts.append(paragraph(f"""{port}, {label}: {sta_name(pin)} ({tree.sinks[pin]['kind']}) at
                {summary['arrival']:.3f} ns over {summary['levels']} levels, {summary['distance']:.0f} um from
                the port (Manhattan), {summary['wire']:.0f} um of path wire, clock gate {gate}."""))
            parts.append(text)
            parts.append(breakdown(summary))
    rows = [[summary["port"], summary["label"], sta_name(summary["pin"]), cell(summary["arrival"]),
             str(summary["levels"]), cell(summary["distance"], 0), summary["gate"] or "-",
             *(cell(summary["shares"][role]) for role in ROLES)]
            for summary in summaries]
    parts.insert(1, table(["clock", "path", "sink", "arrival", "levels", "distance (um)", "gate",
                           *ROLES], rows))
    return parts


# MODES AND CORNERS

def corners_report(session, trees, options, edges):
    registers_at_ports = {mode: port_registers(session, mode) for mode in MODES}
    models = {corner: model_latency(options.handoff, corner) if options.handoff else None
              for corner in options.corners}
    for corner, model in models.items():
        if model:
            model_in_context(options.handoff, corner, model, options.report_dir)
    rows = []
    for port, tree in trees.items():
        for mode in MODES:
            if (mode, port) not in edges:
                fail(f"mode {mode} has no clock {port}")
                continue
            for corner in options.corners:
                scene = f"{mode}_{corner}"
                times = sink_arrivals(session, scene, tree)
                registers = {pin: times[pin] for pin in times if not tree.sinks[pin]["macro"]}
                if len(times) < len(tree.sinks) or not registers:
                    fail(f"{len(tree.sinks) - len(times)} of {len(tree.sinks)} {port} sinks have no arrival "
                         f"in {scene}")
                    continue
                edge = edges[mode, port]
                early = [value[0] - edge for value in registers.values()]
                late = [value[1] - edge for value in registers.values()]
                middle = [(value[0] + value[1]) / 2 - edge for value in registers.values()]
                at_ports = [registers[pin] for pin in registers
                            if sta_name(pin.rsplit("/", 1)[0]) in registers_at_ports[mode]]
                port_early = [value[0] - edge for value in at_ports]
                port_late = [value[1] - edge for value in at_ports]
                model = (models[corner] or {}).get(port, {}) if mode == "func" else {}
                rows.append([port, mode, corner, str(len(registers)), cell(min(early)), cell(sum(middle) / len(middle)),
                             cell(max(late)), cell(max(late) - min(late)), str(len(at_ports)),
                             cell(min(port_early) if at_ports else None), cell(max(port_late) if at_ports else None),
                             cell(max(port_late) - min(port_late) if at_ports else None),
                             cell(model.get("context_min")), cell(model.get("context_max"))])
    capacitance_rows = []
    for port, tree in trees.items():
        for corner in options.corners:
            try:
                found = net_capacitance(session, f"func_{corner}", port)
            except ToolError as error:
                fail(str(error))
                continue
            model = (models[corner] or {}).get(port, {})
            capacitance_rows.append([port, corner, cell(found["pin"], 2), cell(found["wire"], 2),
                                     cell(found["total"], 2), cell(model.get("capacitance"), 2),
                                     cell(model.get("driver")), cell(model.get("slew")),
                                     cell(model.get("min")), cell(model.get("max"))])
    if not options.handoff:
        source = "No hand-off folder was given, so the model columns are empty."
    elif all(model is None for model in models.values()):
        source = f"No timing model was found in {options.handoff}, so the model columns are empty."
    else:
        source = f"""The model columns place the timing models of {options.handoff} behind the driving cell
            that the functional constraints give each clock port: the driver's delay into the model's pin
            capacitance, plus the min and max clock tree paths (cell_rise) read at the driver's slew. The
            models carry no derate, so they fall inside the registers' derated minimum and maximum."""
    corners = ", ".join(f"{corner} ({library_name(os.environ[CORNERS[corner][0]]).split('__')[-1]} with "
                        f"{CORNERS[corner][2]})" for corner in options.corners)
    return [
        paragraph(f"""Clock insertion over the register clock pins (the SRAM macros left out) in ns from the
            port's rising edge, at {corners}. Each corner reads its own extraction of the routed layout.
            Minimum is the earliest early arrival, maximum the latest late one, and mean the mean of the
            midpoints between early and late, from which the port budgets count. Skew is the spread of the
            late arrivals. Port registers capture an input or launch an output through combinational logic
            alone (clock ports, constant ports and asynchronous resets left out)."""),
        table(["clock", "mode", "corner", "registers", "min", "mean", "max", "skew", "port registers",
               "port min", "port max", "port skew", "model min", "model max"], rows),
        paragraph(source),
        paragraph("""Input capacitance of each clock port in fF, from its extracted net: the pin of the root
            buffer, the wire to it and their sum, beside the pin capacitance in the timing model. Driver and
            slew are the arrival and slew in ns at the model's pin behind the functional driving cell, and
            the last two columns the model's clock tree paths at zero input transition."""),
        table(["clock", "corner", "pin", "wire", "total", "model", "driver", "slew", "model min at 0",
               "model max at 0"], capacitance_rows),
    ]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    options = arguments()
    os.makedirs(options.report_dir, exist_ok=True)
    title = f"Clock tree of {options.def_file} (sha256 {sha256(options.def_file)[:12]})" \
        if os.path.isfile(options.def_file) else f"Clock tree of {options.def_file}"
    session = Session()
    reports = {"cells": [], "paths": [], "corners": []}
    try:
        load(session, options)
        block = session.design.getBlock()
        trees = {}
        for port in CLOCK_PORTS:
            tree = Tree(block, port)
            if not tree.sinks:
                fail(f"{port} reaches no sink")
                continue
            trees[port] = tree
        edges = clock_edges(session)
        reports["cells"] = cells_report(trees, options)
        reports["paths"] = paths_report(session, trees, options, edges)
        reports["corners"] = corners_report(session, trees, options, edges)
    except ToolError as error:
        fail(str(error))
    for name, parts in reports.items():
        write(os.path.join(options.report_dir, f"{name}.rpt"), title, parts)
    sys.exit(1 if failures else 0)


main()

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap
import time

CORNERS = {
    "slow": ("LIB_SLOW", "RCX_RULES_MAX", "ss", "max RC"),
    "typical": ("LIB_TYPICAL", "RCX_RULES_NOM", "tt", "nominal RC"),
    "fast": ("LIB_FAST", "RCX_RULES_MIN", "ff", "min RC"),
}
MODES = {"func": "SDC_FUNC", "shift": "SDC_SHIFT"}
SECTIONS = ["banned", "hold", "limits", "long_wires", "sram", "clock_slew"]
SCENE_SECTIONS = {
    "func_slow": ["banned", "limits", "long_wires", "sram"],
    "func_typical": ["limits", "clock_slew"],
    "func_fast": ["hold", "limits"],
    "shift_fast": ["hold"],
}
CLOCK_PORTS = ["clk", "pclk"]
TILE = 300.0                    # um
LIMIT_MARGIN = 0.12             # of the slew or capacitance limit
LONG_WIRE = 1000.0              # um of routed wire along a path
SETUP_MARGIN = 0.2              # ns
CLOCK_SLEW_LIMIT = 150.0        # ps at tt
SIGNOFF_CLOCK_SLEW = 139.24     # ps at tt, sign-off on the same layout
LISTED = 30

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def short(master):
    return master.split("__")[-1]


def is_delay_cell(master):
    return short(master).startswith(("dlygate", "dlymetal"))


def is_banned(master):
    return is_delay_cell(master) or short(master).endswith("_16")


# STAGE SNAPSHOTS

def def_components(path):
    cells = {}
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                break
        else:
            raise ValueError(f"no COMPONENTS in {path}")
        for line in source:
            if line.startswith("END COMPONENTS"):
                return cells
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                cells[fields[1].replace("\\", "")] = fields[2]
    raise ValueError(f"COMPONENTS of {path} never end")


VERILOG_CELL = re.compile(r"^\s+(sky130_\w+)\s+\\?(\S+)\s*\(")


def verilog_cells(path):
    cells = {}
    with open(path) as source:
        for line in source:
            found = VERILOG_CELL.match(line)
            if found:
                cells[found.group(2)] = found.group(1)
    if not cells:
        raise ValueError(f"no cell instances in {path}")
    return cells


def snapshot(path):
    return verilog_cells(path) if path.endswith(".v") else def_components(path)


# SESSION

def open_session(options):
    from openroad_session import Session, library_name

    mode, corner = options.scene.split("_")
    liberty, rules, _, _ = CORNERS[corner]
    session = Session()
    session.read_layout(options.def_file, [os.environ[liberty], *os.environ["SRAM_FLOW_LIBS"].split()])
    progress("layout read")
    if set(options.sections) - {"banned"}:
        spef = os.path.join(options.out, f"{options.scene}.spef")
        session.extract(os.environ[rules], spef)
        progress(f"extracted with {os.path.basename(os.environ[rules])}")
        session.run(f"read_spef {spef}")
        progress("parasitics read")
        # Port budgets in both SDCs reference the mean clock arrival, which they measure only once the
        # tree is marked built. One mode a session, because with both modes loaded the func checks
        # came out with ideal clocks and the shift ports without their reference pins.
        session.run("set ::clock_tree_built 1")
        session.run(f"read_sdc {os.environ[MODES[mode]]}")
        session.run("set_propagated_clock [all_clocks]")
        progress("constraints read")
    return session, library_name(os.environ[liberty])


STEPS = []
START = time.time()


def progress(step):
    STEPS.append([step, round(time.time() - START, 1)])
    print(f"[{STEPS[-1][1]:7.1f} s] {step}", flush=True)


# CLOCK NETWORK

def clock_network(session):
    design = session.design
    block = design.getBlock()
    tree, pins, sinks, stops, seen = {}, [], collections.Counter(), collections.Counter(), set()
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"clock port {port} has no net")
            continue
        registers = sinks["register"]
        pending = [bterm.getNet()]
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = master.getName()
                if "diode" in name:
                    continue
                if design.isBuffer(master) or design.isInverter(master) or "dlclkp" in name:
                    kind = "gate" if "dlclkp" in name else "buffer"
                    if kind == "gate" and iterm.getMTerm().getName() != "CLK":
                        stops[f"clock gate {iterm.getMTerm().getName()} pin"] += 1
                        continue
                    pins.append((iterm, kind))
                    if inst.getName() not in tree:
                        tree[inst.getName()] = kind
                        for out in inst.getITerms():
                            if out.isOutputSignal() and out.getNet() is not None:
                                pending.append(out.getNet())
                elif master.isBlock():
                    pins.append((iterm, "macro"))
                    sinks["macro"] += 1
                elif design.isSequential(master):
                    pins.append((iterm, "register"))
                    sinks["register"] += 1
                else:
                    stops[short(name)] += 1
        if sinks["register"] == registers:
            fail(f"clock port {port} reaches no register")
    return tree, pins, sinks, stops, seen


# BANNED CELLS

def role_of(name, history, order, in_tree, port_floor):
    master = history[-1]
    if in_tree:
        return "clock tree", "in the clock network"
    found = re.match(r"([a-z_]+?)_?(\d+)$", name)
    prefix, number = (found.group(1), int(found.group(2))) if found else ("", 0)
    if name.startswith("hold"):
        return "hold repair", "inserted as hold*"
    if is_delay_cell(master):
        return "hold repair", f"{prefix or 'named'}* sized to a delay cell"
    born = next(index for index, cell in enumerate(history) if cell)
    since = len(history) - 1
    while since > born and history[since - 1] and is_banned(history[since - 1]):
        since -= 1
    if since > born:
        # Setup repair sizes every cell last in the placement, tree and routing stages. The routed ECO
        # ran no setup repair, so a size taken there came from slew and capacitance repair.
        if order[since] == "eco":
            return "slew/capacitance repair", "sized up in the routed ECO"
        return "timing (setup) repair", f"sized up at {order[since]}"
    if order[born] == "synth":
        return "logic", "synthesized with this cell"
    if prefix in ("load_slew", "wire", "split", "max_cap", "fanout"):
        return "slew/capacitance repair", f"inserted as {prefix}*"
    if prefix == "rebuffer" and number < port_floor:
        return "slew/capacitance repair", "rebuffer* of the timing-driven placement"
    if prefix in ("rebuffer", "remap", "clone"):
        return "timing (setup) repair", f"inserted as {prefix}*"
    if name.startswith("clkbuf_"):
        return "unplaced", "tree buffer name outside the traced network"
    return "unplaced", f"inserted as {prefix or name}* at {order[born]}"


def tile_of(x, y, width, height):
    column, row = int(x // TILE), int(y // TILE)
    box = (column * TILE, row * TILE, min((column + 1) * TILE, width), min((row + 1) * TILE, height))
    return f"{column},{row}", box


def measure_banned(session, options, results):
    block = session.design.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / units, die.yMax() / units

    order = [stage.split("=")[0] for stage in options.stages] + ["eco"]
    snapshots = []
    for stage in options.stages:
        path = stage.split("=", 1)[1]
        snapshots.append(snapshot(path))
    progress("stage netlists read")

    tree, _, _, _, _ = clock_network(session)
    port_numbers = [int(match.group(2)) for inst in block.getInsts()
                    if (match := re.match(r"(input|output)(\d+)$", inst.getName()))]
    port_floor = min(port_numbers) if port_numbers else 0
    if not port_numbers:
        fail("no port buffers (input*, output*) found, so placement buffering cannot be told from setup repair")

    rows = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not is_banned(master):
            continue
        name = inst.getName()
        history = [cells.get(name.replace("\\", "")) for cells in snapshots] + [master]
        role, reason = role_of(name, history, order, name in tree, port_floor)
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units
        tile, bounds = tile_of(x, y, width, height)
        rows.append({"name": plain(name), "cell": short(master), "role": role, "reason": reason, "tile": tile,
                     "box": bounds, "in_clock": bool(session.design.isInClock(inst)),
                     "history": [short(cell) if cell else "-" for cell in history]})

    # Second count from the netlist text
    netlist_count = None
    if options.netlist:
        netlist_count = sum(1 for master in verilog_cells(options.netlist).values() if is_banned(master))
        if netlist_count != len(rows):
            fail(f"{len(rows)} banned instances in the layout but {netlist_count} in {options.netlist}")
    traced_not_sta = [row["name"] for row in rows if row["role"] == "clock tree" and not row["in_clock"]]
    sta_not_traced = [row["name"] for row in rows if row["role"] != "clock tree" and row["in_clock"]]
    results["banned"] = {"rows": rows, "order": order, "port_floor": port_floor, "netlist_count": netlist_count,
                         "netlist": options.netlist, "tree_instances": len(tree),
                         "traced_not_sta": traced_not_sta, "sta_not_traced": sta_not_traced,
                         "die": [width, height]}
    progress(f"banned cells: {len(rows)}")


# TIMING PATHS

PATH_SCAN = r"""
foreach end [find_timing_paths -path_delay %(delay)s -group_path_count 100000000 -endpoint_path_count 1] {
  set path [$end path]
  set start [[$path start_path] pin]
  set kind [$end check_role]
  if {[$end is_path_delay]} { set kind "max delay" }
  if {[$end is_output_delay]} { set kind "output" }
  set nets {}
  set cells {}
  set travel 0.0
  set load {}
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut > 0} { lappend cells [string range $name 0 [expr {$cut - 1}]] }
    if {[catch {sta::pin_location $pin} place]} { set place {} }
    if {[$pin is_driver]} {
      set net [$pin net]
      if {$net ne "NULL"} { lappend nets [get_full_name $net] }
      if {[llength $place] == 2 && [llength $load] == 2} {
        set travel [expr {$travel + abs([lindex $place 0] - [lindex $load 0]) + abs([lindex $place 1] - [lindex $load 1])}]
      }
    } else {
      set load $place
    }
    if {$pin eq $start} break
  }
  puts "PATH\t[$end slack]\t$kind\t[get_full_name $start]\t[get_full_name [$end pin]]\t$travel\t[join $nets { }]\t[join $cells { }]"
}
"""


def scan_paths(session, delay):
    text = session.capture(PATH_SCAN % {"delay": delay})
    paths = []
    for line in text.splitlines():
        if not line.startswith("PATH\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"path line not read: {line[:120]}")
            continue
        slack = float(fields[1])
        paths.append({"slack": slack * 1e9, "kind": fields[2], "start": fields[3], "end": fields[4],
                      "travel": float(fields[5]) * 1e6, "nets": fields[6].split(), "cells": set(fields[7].split())})
    if not paths:
        fail(f"no {delay} timing paths found")
    return paths


def worst_slack(session, delay):
    text = session.capture(f"puts [sta::worst_slack_cmd {delay}]")
    return float(text.split()[-1]) * 1e9


# HOLD AND DELAY CELLS

def measure_hold(session, results):
    block = session.design.getBlock()
    delay_cells = {plain(inst.getName()) for inst in block.getInsts() if is_delay_cell(inst.getMaster().getName())}
    paths = scan_paths(session, "min")
    progress(f"hold paths: {len(paths)}")
    flagged = {path["end"]: path for path in paths if path["cells"] & delay_cells}
    found = {}
    names = sorted(flagged)
    for first in range(0, len(names), 500):
        group = names[first:first + 500]
        pins = " ".join("{" + name + "}" for name in group if "/" in name)
        ports = " ".join("{" + name + "}" for name in group if "/" not in name)
        text = session.capture(f"report_checks -path_delay min -to [concat [get_pins -quiet {{{pins}}}] "
                               f"[get_ports -quiet {{{ports}}}]] -group_path_count 100000000 -endpoint_path_count 1 "
                               "-format json")
        start = text.find('{"checks"')
        if start < 0 or text[:start].strip():
            fail(f"hold path report not read: {text[:start if start > 0 else 200].strip()[:200]}")
        if start >= 0:
            for check in json.loads(text[start:])["checks"]:
                found[check["endpoint"]] = check
    rows = []
    for end in names:
        check = found.get(end)
        if check is None:
            fail(f"no hold path report for {end}")
            continue
        slack = check["slack"] * 1e9
        if abs(slack - flagged[end]["slack"]) > 0.002:
            fail(f"hold slack at {end} is {slack:.4f} ns in the path report and {flagged[end]['slack']:.4f} ns in the scan")
        steps = check["source_path"]
        total, count = 0.0, 0
        for before, after in zip(steps, steps[1:]):
            if before.get("instance") and before["instance"] == after.get("instance") and before["instance"] in delay_cells:
                total += (after["arrival"] - before["arrival"]) * 1e9
                count += 1
        if not count:
            fail(f"hold path to {end} lost its delay cells in the path report")
            continue
        rows.append({"end": end, "start": check["startpoint"], "cells": count, "delay": total, "slack": slack,
                     "left": slack - total})
    rows.sort(key=lambda row: row["left"])
    results["hold"] = {"endpoints": len(paths), "delay_cells": len(delay_cells), "rows": rows,
                       "worst_hold": min(path["slack"] for path in paths) if paths else None}
    progress(f"hold endpoints on delay cells: {len(rows)}")


# SLEW AND CAPACITANCE LIMITS

CHECK_LINE = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def check_list(session, kind, count, net=None):
    where = f" -net {{{net}}}" if net else ""
    text = session.capture(f"report_check_types -{kind} -max_count {count} -digits 6{where}")
    rows = []
    for line in text.splitlines():
        found = CHECK_LINE.match(line.strip())
        if found:
            rows.append({"pin": found.group(1), "limit": float(found.group(2)), "value": float(found.group(3)),
                         "slack": float(found.group(4))})
        elif line.strip() and not line.startswith(("max ", "Pin ", "---")):
            fail(f"{kind} line not read: {line}")
    return rows


def plain(name):
    return name.replace("\\", "")


# Static timing prints names plainly, while the database keeps the brackets of instance names escaped.
def iterm_of(block, pin):
    inst, _, mterm = pin.rpartition("/")
    escaped = inst.replace("[", "\\[").replace("]", "\\]")
    return block.findITerm(f"{escaped}/{mterm}") or block.findITerm(pin)


def net_of(block, pin):
    if "/" not in pin:
        bterm = block.findBTerm(pin)
        return bterm.getNet() if bterm else None
    iterm = iterm_of(block, pin)
    return iterm.getNet() if iterm else None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return plain(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"), short(iterm.getInst().getMaster().getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName(), "input port"
    return "-", "-"


def measure_limits(session, results):
    from openroad import Timing

    block = session.design.getBlock()
    timing = Timing(session.design)
    scene = timing.getCorners()[0]
    floor = 1 - LIMIT_MARGIN

    # STA's own worst pins, which the pin queries below must reproduce
    stated_cap = check_list(session, "max_capacitance", 40)
    stated_slew = check_list(session, "max_slew", 40)
    progress("worst slew and capacitance checks")
    if not stated_cap or not stated_slew:
        fail("no slew or capacitance checks listed")
        return
    for row in stated_cap:
        net = net_of(block, row["pin"])
        if net is None:
            fail(f"capacitance check pin {row['pin']} has no net")
            continue
        measured = timing.getNetCap(net, scene, timing.Max) * 1e12
        if abs(measured - row["value"]) > max(0.0005, 0.01 * row["value"]):
            fail(f"load of {net.getName()} is {measured:.5f} pF by net query and {row['value']:.5f} pF by the check")
    for row in stated_slew:
        iterm = iterm_of(block, row["pin"]) if "/" in row["pin"] else None
        if iterm is not None:
            measured = timing.getPinSlew(iterm, timing.Max) * 1e9
            if abs(measured - row["value"]) > 0.001:
                fail(f"slew at {row['pin']} is {measured:.5f} ns by pin query and {row['value']:.5f} ns by the check")

    # Every driver's load and every pin's slew. The Liberty limit is capped by the lowest limit that
    # the check applied to its worst pins, which keeps the SDC's set_max_transition, so the pins kept
    # here include every pin within the margin, and the checks on each net then decide.
    sdc_slew = min(row["limit"] for row in stated_slew)
    near = {}
    highest = {"slew": (0.0, "-"), "capacitance": (0.0, "-")}
    drivers = pins = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            pins += 1
            limit = min((timing.getMaxSlewLimit(mterm) or math.inf) * 1e9, sdc_slew)
            ratio = timing.getPinSlew(iterm, timing.Max) * 1e9 / limit
            if ratio > highest["slew"][0]:
                highest["slew"] = (ratio, net.getName())
            if ratio >= floor:
                near[net.getName()] = "slew"
            if iterm.isOutputSignal():
                drivers += 1
                limit = timing.getMaxCapLimit(mterm)
                ratio = timing.getNetCap(net, scene, timing.Max) / limit if limit else 0.0
                if ratio > highest["capacitance"][0]:
                    highest["capacitance"] = (ratio, net.getName())
                if ratio >= floor:
                    near[net.getName()] = "capacitance"
        for bterm in net.getBTerms():
            pins += 1
            if timing.getPinSlew(bterm, timing.Max) * 1e9 >= floor * sdc_slew:
                near[net.getName()] = "slew"
    for row in stated_cap:
        if row["value"] >= floor * row["limit"]:
            near[net_of(block, row["pin"]).getName()] = "capacitance"
    progress(f"loads of {drivers} drivers and slews of {pins} pins")

    # Each kept net measured by the checks on that net
    rows = []
    for name in sorted(near):
        cap = check_list(session, "max_capacitance", 1, name)
        slew = check_list(session, "max_slew", 1, name)
        if not slew:
            fail(f"no slew check on {name}")
            continue
        driver, cell = driver_of(block.findNet(name))
        row = {"net": plain(name), "driver": driver, "cell": cell, "cap": cap[0]["value"] if cap else math.nan,
               "cap_limit": cap[0]["limit"] if cap else math.nan, "slew": slew[0]["value"],
               "slew_limit": slew[0]["limit"], "slew_pin": slew[0]["pin"]}
        row["ratio"] = max(row["slew"] / row["slew_limit"], row["cap"] / row["cap_limit"] if cap else 0.0)
        if row["ratio"] >= floor:
            rows.append(row)
    rows.sort(key=lambda row: -row["ratio"])
    results["limits"] = {"rows": rows, "drivers": drivers, "pins": pins, "kept": len(near), "sdc_slew": sdc_slew,
                         "highest": {kind: [ratio, plain(name)] for kind, (ratio, name) in highest.items()},
                         "worst_cap": stated_cap[0], "worst_slew": stated_slew[0]}
    progress(f"nets within {LIMIT_MARGIN:.0%} of a limit: {len(rows)}")


# LONG WIRES AT SETUP

def measure_long_wires(session, results):
    block = session.design.getBlock()
    units = block.getDbUnitsPerMicron()
    length = {}
    for net in block.getNets():
        wire = net.getWire()
        length[plain(net.getName())] = wire.getLength() / units if wire else 0.0
    paths = scan_paths(session, "max")
    progress(f"setup paths: {len(paths)}")
    unrouted = set()
    rows = []
    for path in paths:
        routed = 0.0
        for net in dict.fromkeys(path["nets"]):
            if net not in length:
                unrouted.add(net)
            routed += length.get(net, 0.0)
        rows.append({"end": path["end"], "start": path["start"], "kind": path["kind"], "routed": routed,
                     "travel": path["travel"], "slack": path["slack"], "hops": len(path["nets"])})
    if unrouted:
        fail(f"{len(unrouted)} path nets not found in the layout, first {sorted(unrouted)[0]}")
    long_rows = sorted((row for row in rows if row["routed"] > LONG_WIRE), key=lambda row: row["slack"])
    results["long_wires"] = {
        "paths": len(rows), "rows": long_rows[:200], "long": len(long_rows),
        "long_travel": sum(1 for row in rows if row["travel"] > LONG_WIRE),
        "below": sum(1 for row in long_rows if row["slack"] < SETUP_MARGIN),
        "below_all": sum(1 for row in rows if row["slack"] < SETUP_MARGIN),
        "worst_setup": min(row["slack"] for row in rows) if rows else None,
        "kinds": collections.Counter(row["kind"] for row in long_rows),
    }
    progress(f"paths over {LONG_WIRE:g} um: {len(long_rows)}")


# SRAM READ PATHS

SRAM_PATH = r"""
foreach end [find_timing_paths -path_delay max -through [get_pins {%(macro)s/%(port)s*}] -group_path_count 1 -endpoint_path_count 1] {
  set path [$end path]
  puts "SRAM\t[$end slack]\t[get_full_name [[$path start_path] pin]]\t[get_full_name [$end pin]]\t[[$end target_clk_edge] transition]\t[$end check_role]\t[[$path start_path] tag]"
}
"""


EDGES = {"^": "rise", "v": "fall"}


def loaded_pins(block, macro, port):
    inst = block.findInst(macro)
    count = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getName().startswith(port + "[") and net is not None:
            if any(other.isInputSignal() for other in net.getITerms()) or net.getBTerms():
                count += 1
    return count


def measure_sram(session, results):
    block = session.design.getBlock()
    rows, unloaded = [], []
    for macro in session.macro_names():
        for port in ("dout0", "dout1"):
            text = session.capture(SRAM_PATH % {"macro": plain(macro), "port": port})
            lines = [line.split("\t") for line in text.splitlines() if line.startswith("SRAM\t")]
            if not lines:
                if loaded_pins(block, macro, port):
                    fail(f"no timed path through {macro}/{port}, which has loads")
                else:
                    unloaded.append(f"{plain(macro)}/{port}")
                continue
            _, slack, start, end, edge, role, tag = lines[0]
            launch = tag.split()[4] if len(tag.split()) > 4 else "?"
            rows.append({"macro": macro, "port": port, "slack": float(slack) * 1e9, "start": start, "end": end,
                         "capture": EDGES.get(edge, edge), "launch": EDGES.get(launch, launch), "role": role})
    worst = min(rows, key=lambda row: row["slack"]) if rows else None
    text = session.capture(f"report_checks -path_delay max -through [get_pins {{{worst['start']}}}] -format full_clock "
                           "-digits 3") if worst else ""
    results["sram"] = {"rows": rows, "unloaded": unloaded, "worst_report": text}
    progress(f"SRAM read paths: {len(rows)}")


# CLOCK PIN SLEW

def measure_clock_slew(session, results):
    from openroad import Timing

    timing = Timing(session.design)
    tree, pins, sinks, stops, nets = clock_network(session)
    found = []
    for iterm, kind in pins:
        slew = timing.getPinSlew(iterm, timing.Max) * 1e12
        found.append((slew, plain(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"), kind))
    found.sort(reverse=True)
    worst = {}
    for slew, pin, kind in found:
        worst.setdefault(kind, (slew, pin))
    counts = collections.Counter(kind for _, _, kind in found)
    if found:
        text = session.capture(f"report_slews -digits 6 {{{found[0][1]}}}")
        values = [float(value) * 1000 for value in re.findall(r"(\d+\.\d+)", text)]
        if not values or abs(max(values) - found[0][0]) > 1.0:
            fail(f"clock slew at {found[0][1]} is {found[0][0]:.2f} ps by pin query and {values} by the report")
    else:
        fail("no clock pins found")
    if not sinks["register"]:
        fail("the clock trace reached no register")
    results["clock_slew"] = {"pins": len(found), "counts": dict(counts), "worst": worst, "nets": len(nets),
                             "tree": len(tree), "sinks": dict(sinks), "stops": dict(stops),
                             "over": sum(1 for slew, _, _ in found if slew > CLOCK_SLEW_LIMIT),
                             "over_kind": dict(collections.Counter(kind for slew, _, kind in found
                                                                   if slew > CLOCK_SLEW_LIMIT)),
                             "top": [list(item) for item in found[:10]]}
    progress(f"clock pins: {len(found)}")


# REPORT TEXT

def table(heads, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(head), *(len(row[index]) for row in rows)) if rows else len(head)
              for index, head in enumerate(heads)]
    lines = [heads, ["-" * width for width in widths], *rows]
    return "\n".join("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines)


def um(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 100)


def scene_label(scene):
    mode, corner = scene.split("_")
    return f"{scene} ({CORNERS[corner][2]}, {CORNERS[corner][3]}, mode {mode})"


def banned_text(result):
    rows = result["rows"]
    kinds = collections.Counter(row["cell"] for row in rows)
    roles = collections.Counter(row["role"] for row in rows)
    split = collections.defaultdict(collections.Counter)
    for row in rows:
        split[row["role"]]["delay" if row["cell"].startswith("dly") else "x16"] += 1
    reasons = collections.Counter((row["role"], row["reason"]) for row in rows)
    tiles = collections.defaultdict(collections.Counter)
    boxes = {}
    for row in rows:
        tiles[row["tile"]]["delay" if row["cell"].startswith("dly") else "x16"] += 1
        boxes[row["tile"]] = row["box"]
    order = " -> ".join(result["order"])
    parts = [
        "1. BANNED CELLS (dlygate*, dlymetal*, *_16)",
        paragraph(f"""Every instance of the final layout is read from the database, {len(rows)} of them banned.
        The routed netlist, read as text, holds {result['netlist_count']} ({result['netlist']})."""),
        table(["cell", "instances"], [[kind, count] for kind, count in sorted(kinds.items())] + [["total", len(rows)]]),
        paragraph(f"""Roles are decided in this order. Clock tree: the instance is reached from the clk and pclk
        ports through buffers, inverters and clock gates ({result['tree_instances']} instances in that network).
        Hold repair: a delay cell, or a cell named hold*. Otherwise the instance's cell is followed through the
        stages ({order}). A cell that became banned after the stage that inserted it is credited to the step that
        sized it: setup repair in placement, tree and routing, where it sizes every cell last, and slew and
        capacitance repair in the routed ECO, which ran no setup repair. A cell inserted with its banned size is
        credited to the step that inserted it, by name: synthesis (logic), load_slew* and wire* (slew and
        capacitance repair), rebuffer* numbered below the port buffers ({result['port_floor']}), which the
        timing-driven placement's design repair inserted (slew and capacitance), and rebuffer* above them or
        remap* (setup repair). Anything else is left unplaced."""),
        table(["role", "delay cells", "_16 cells", "instances"],
              [[role, split[role]["delay"], split[role]["x16"], count] for role, count in sorted(roles.items())]
              + [["total", sum(kind.startswith("dly") and count or 0 for kind, count in kinds.items()),
                  sum(not kind.startswith("dly") and count or 0 for kind, count in kinds.items()), len(rows)]]),
        table(["role", "rule that placed it", "instances"],
              [[role, reason, count] for (role, reason), count in sorted(reasons.items())]),
    ]
    unplaced = [row for row in rows if row["role"] == "unplaced"]
    if unplaced:
        parts.append(paragraph(f"{len(unplaced)} instances could not be placed in a role:"))
        parts.append(table(["instance", "cell", "cell by stage", "rule"],
                           [[row["name"], row["cell"], " ".join(row["history"]), row["reason"]] for row in unplaced]))
    parts.append(paragraph(f"""The clock-network query of the layout tool agrees with the trace except for
        {len(result['traced_not_sta'])} traced instances it does not mark and {len(result['sta_not_traced'])}
        it marks that the trace left out."""))
    parts.append(paragraph(f"""Tiles are {TILE:g} um squares counted from the die origin, column first, and an
        instance belongs to the tile holding its centre. Only tiles with a banned instance are listed."""))
    tile_rows = []
    for tile in sorted(tiles, key=lambda name: tuple(int(value) for value in name.split(","))):
        x0, y0, x1, y1 = boxes[tile]
        tile_rows.append([tile, f"{um(x0)}-{um(x1)}", f"{um(y0)}-{um(y1)}", tiles[tile]["delay"], tiles[tile]["x16"],
                          sum(tiles[tile].values())])
    parts.append(table(["tile", "x um", "y um", "delay cells", "_16 cells", "total"], tile_rows))
    return parts


def hold_text(scene, result):
    rows = result["rows"]
    negative = sum(1 for row in rows if row["left"] < 0)
    parts = [
        f"2. HOLD ON DELAY CELLS, {scene_label(scene)}",
        paragraph(f"""The worst hold path of each of the {result['endpoints']} endpoints is scanned for the
        {result['delay_cells']} delay cells of the layout. For each endpoint whose worst path holds one, the path
        is reported again and the delay of every delay cell on it (arrival at its output less arrival at its
        input) is summed. Worst hold slack {result['worst_hold']:.3f} ns. {len(rows)} endpoints rely on delay
        cells, and {negative} would fail hold if they were taken out without replacement."""),
        table(["endpoint", "startpoint", "delay cells", "their delay ns", "slack ns", "slack less delay ns"],
              [[row["end"], row["start"], row["cells"], f"{row['delay']:.3f}", f"{row['slack']:.3f}",
                f"{row['left']:.3f}"] for row in rows[:LISTED]]),
    ]
    return parts


def limits_text(scene, result, ss_nets=None):
    rows = result["rows"]
    worst_cap, worst_slew = result["worst_cap"], result["worst_slew"]
    parts = [f"3. NETS NEAR THEIR SLEW OR CAPACITANCE LIMIT, {scene_label(scene)}"]
    if ss_nets is None:
        parts.append(paragraph(f"""A net is listed when its load is at least {1 - LIMIT_MARGIN:.0%} of its driver's
            Liberty max_capacitance, or the slew at any of its pins at least {1 - LIMIT_MARGIN:.0%} of the limit
            that static timing applies there (the lower of the Liberty max_transition and the SDC's
            set_max_transition, {result['sdc_slew']:g} ns). Loads are read at all {result['drivers']} drivers and
            slews at all {result['pins']} pins, which keeps {result['kept']} nets for the checks, and the figures of each net
            listed are those of static timing's slew and capacitance checks on that net."""))
    highest = result["highest"]
    parts.append(paragraph(f"""Nets listed: {len(rows)}. The highest load is {highest['capacitance'][0]:.1%} of its limit
        (net {highest['capacitance'][1]}) and the highest slew {highest['slew'][0]:.1%} (net
        {highest['slew'][1]}). Least capacitance slack {worst_cap['slack']:.4f} pF at {worst_cap['pin']}
        ({worst_cap['value']:.4f} of {worst_cap['limit']:.4f} pF); worst slew {worst_slew['value']:.4f} ns at
        {worst_slew['pin']} (limit {worst_slew['limit']:.2f} ns)."""))
    listed = rows if ss_nets is None else [row for row in rows if row["net"] not in ss_nets]
    if ss_nets is not None and rows:
        parts.append(paragraph(f"{len(listed)} of them are not among the nets listed at ss."))
    if listed:
        parts.append(table(["net", "driver", "cell", "load pF / limit", "worst slew ns / limit", "at pin"],
                           [[row["net"], row["driver"], row["cell"], f"{row['cap']:.4f} / {row['cap_limit']:.4f}",
                             f"{row['slew']:.4f} / {row['slew_limit']:.2f}", row["slew_pin"]]
                            for row in listed[:LISTED]]))
    return parts


def long_wires_text(scene, result):
    rows = result["rows"]
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(result["kinds"].items()))
    return [
        f"4. SETUP OF PATHS OVER {LONG_WIRE / 1000:g} MM OF WIRE, {scene_label(scene)}",
        paragraph(f"""The worst setup path of each of the {result['paths']} endpoints (register, port, macro and
            clock-gate inputs, max-delay and output checks included) is taken, and the routed length of every net
            on its data path is summed, each net once and whole, branches included, because the ECO's wire
            capacitance loads the whole net. {result['long']} paths exceed {LONG_WIRE:g} um ({kinds}); by the sum
            of driver-to-sink Manhattan distances along the path instead, {result['long_travel']} do. Worst setup
            slack {result['worst_setup']:.3f} ns. {result['below']} of the long paths, and {result['below_all']}
            paths of any length, are below the {SETUP_MARGIN:g} ns margin."""),
        table(["endpoint", "startpoint", "check", "routed um", "Manhattan um", "slack ns", f"less {SETUP_MARGIN:g} ns"],
              [[row["end"], row["start"], row["kind"], f"{row['routed']:.0f}", f"{row['travel']:.0f}",
                f"{row['slack']:.3f}", f"{row['slack'] - SETUP_MARGIN:+.3f}"] for row in rows[:LISTED]]),
    ]


def sram_text(scene, result):
    worst = {}
    for row in result["rows"]:
        if row["macro"] not in worst or row["slack"] < worst[row["macro"]]["slack"]:
            worst[row["macro"]] = row
    return [
        f"5. SRAM READ PATHS, {scene_label(scene)}",
        paragraph("""For each macro and read port the worst setup path through its dout pins is taken, and the
            worse port is listed. The clock edges are those of the macro's read clock and of the capture
            register."""),
        table(["macro", "port", "slack ns", "dout pin", "capture register pin", "launch", "capture"],
              [[row["macro"], row["port"], f"{row['slack']:.3f}", row["start"], row["end"], row["launch"],
                row["capture"]] for row in sorted(worst.values(), key=lambda row: row["slack"])]),
        paragraph(f"""{len(result['unloaded'])} read ports drive no load, so no path runs through them: """
                  + ", ".join(result["unloaded"]) + "."),
        "Worst of them:\n\n" + textwrap.indent(result["worst_report"].strip(), "    "),
    ]


def clock_slew_text(scene, result):
    worst = result["worst"]
    names = {"buffer": "buffers and inverters", "gate": "clock gates", "register": "registers", "macro": "macros"}
    overall = max(worst.values())
    return [
        f"6. CLOCK PIN SLEW, {scene_label(scene)}",
        paragraph(f"""The clock network is traced from clk and pclk through buffers, inverters and clock gates
            ({result['tree']} instances on {result['nets']} nets), and the slew (worse of rise and fall) is read
            at every clock input pin on it. Worst {overall[0]:.2f} ps at {overall[1]} against {CLOCK_SLEW_LIMIT:g} ps;
            sign-off read {SIGNOFF_CLOCK_SLEW} ps on the same layout. {result['over']} pins are over the limit."""),
        table(["pins of", "pins", f"over {CLOCK_SLEW_LIMIT:g} ps", "worst ps", "at pin"],
              [[names[kind], result["counts"].get(kind, 0), result["over_kind"].get(kind, 0), f"{worst[kind][0]:.2f}",
                worst[kind][1]] for kind in ("buffer", "gate", "register", "macro") if kind in worst]),
        table(["worst pins", "kind", "slew ps"], [[pin, kind, f"{slew:.2f}"] for slew, pin, kind in result["top"]]),
        paragraph("The trace stopped at: " + (", ".join(f"{count} {name}" for name, count in
                                                        sorted(result["stops"].items())) or "nothing else") + "."),
    ]


def scene_text(scene, results):
    parts = []
    for section in SECTIONS:
        if section not in results:
            continue
        if section == "banned":
            parts += banned_text(results[section])
        elif section == "hold":
            parts += hold_text(scene, results[section])
        elif section == "limits":
            parts += limits_text(scene, results[section])
        elif section == "long_wires":
            parts += long_wires_text(scene, results[section])
        elif section == "sram":
            parts += sram_text(scene, results[section])
        elif section == "clock_slew":
            parts += clock_slew_text(scene, results[section])
    return parts


# MEASURE ONE SCENE

def measure(options):
    from openroad_session import ToolError

    os.makedirs(options.out, exist_ok=True)
    results = {}
    library = None
    try:
        session, library = open_session(options)
        for section in options.sections:
            try:
                {"banned": lambda: measure_banned(session, options, results),
                 "hold": lambda: measure_hold(session, results),
                 "limits": lambda: measure_limits(session, results),
                 "long_wires": lambda: measure_long_wires(session, results),
                 "sram": lambda: measure_sram(session, results),
                 "clock_slew": lambda: measure_clock_slew(session, results)}[section]()
            except (ToolError, ValueError, KeyError, OSError) as error:
                fail(f"{section}: {error}")
        if set(options.sections) - {"banned"}:
            results["worst"] = {"setup": worst_slack(session, "max"), "hold": worst_slack(session, "min")}
    except (ToolError, ValueError, KeyError, OSError) as error:
        fail(f"{type(error).__name__}: {error}")
    progress("done")
    record = {"scene": options.scene, "def": options.def_file, "library": library, "sections": options.sections,
              "results": results, "steps": STEPS, "failures": failures}
    with open(os.path.join(options.out, f"{options.scene}.json"), "w") as output:
        json.dump(record, output, indent=1, default=lambda value: sorted(value) if isinstance(value, set) else str(value))
    text = "\n\n".join(scene_text(options.scene, results)) + "\n" + "".join(f"FAIL {line}\n" for line in failures)
    with open(os.path.join(options.out, f"{options.scene}.rpt"), "w") as report:
        report.write(text)
    sys.exit(1 if failures else 0)


# COMBINED REPORT

def combine(options):
    records = {}
    for scene in SCENE_SECTIONS:
        path = os.path.join(options.out, f"{scene}.json")
        if not os.path.isfile(path):
            fail(f"no record of scene {scene} at {path}")
            continue
        with open(path) as source:
            records[scene] = json.load(source)
        for line in records[scene]["failures"]:
            fail(f"{scene}: {line}")
        missing = set(SCENE_SECTIONS[scene]) - set(records[scene]["results"])
        if missing:
            fail(f"{scene} lacks {', '.join(sorted(missing))}")

    def get(scene, section):
        return records.get(scene, {}).get("results", {}).get(section)

    parts = [f"ECO census of {options.def_file}"]
    summary = []
    for scene, record in records.items():
        worst = record["results"].get("worst", {})
        steps = record["steps"]
        summary.append([scene, record.get("library") or "-", f"{worst.get('setup', math.nan):.3f}",
                        f"{worst.get('hold', math.nan):.3f}", f"{steps[-1][1]:.0f}" if steps else "-"])
    parts.append(paragraph("""Each scene is timed in a session of its own, one mode and one corner, on parasitics
        extracted from the routed layout with the kit's rules for that corner (max at ss, nominal at tt, min at
        ff). The SRAMs have a typical Liberty only, which every corner reads."""))
    parts.append(table(["scene", "cell library", "worst setup ns", "worst hold ns", "run s"], summary))
    if get("func_slow", "banned"):
        parts += banned_text(get("func_slow", "banned"))
    for scene in ("func_fast", "shift_fast"):
        if get(scene, "hold"):
            parts += hold_text(scene, get(scene, "hold"))
    ss = get("func_slow", "limits")
    if ss:
        parts += limits_text("func_slow", ss)
        for scene in ("func_typical", "func_fast"):
            if get(scene, "limits"):
                parts += limits_text(scene, get(scene, "limits"), {row["net"] for row in ss["rows"]})
    if get("func_slow", "long_wires"):
        parts += long_wires_text("func_slow", get("func_slow", "long_wires"))
    if get("func_slow", "sram"):
        parts += sram_text("func_slow", get("func_slow", "sram"))
    if get("func_typical", "clock_slew"):
        parts += clock_slew_text("func_typical", get("func_typical", "clock_slew"))
    parts.append(f"Result: {'complete' if not failures else f'INCOMPLETE, {len(failures)} failures'}")
    text = "\n\n".join(parts) + "\n" + "".join(f"FAIL {line}\n" for line in failures)
    with open(options.report, "w") as report:
        report.write(text)
    print(text)
    sys.exit(1 if failures else 0)


def arguments():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scene = commands.add_parser("measure")
    scene.add_argument("def_file")
    scene.add_argument("--scene", required=True, choices=SCENE_SECTIONS)
    scene.add_argument("--sections", nargs="+", choices=SECTIONS)
    scene.add_argument("--out", required=True)
    scene.add_argument("--stages", nargs="+", default=[], help="name=file, synthesis first, in flow order")
    scene.add_argument("--netlist", help="routed netlist, to count the banned cells a second way")
    report = commands.add_parser("report")
    report.add_argument("--out", required=True)
    report.add_argument("--report", required=True)
    report.add_argument("--def-file", dest="def_file", default="the final layout")
    options = parser.parse_args()
    if options.command == "measure" and not options.sections:
        options.sections = SCENE_SECTIONS[options.scene]
    return options


def main():
    options = arguments()
    if options.command == "measure":
        measure(options)
    else:
        combine(options)


main()

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from openroad_session import Session, ToolError, library_name  # noqa: E402

CELL = "sky130_fd_sc_hd__"

# ISLAND CONTENT
# From the mapping of the frame event and its like (doc/plan.rst, release 1.2): several of each small
# gate, two buffers for the long runs, diodes for the new nets' antennas and two ties. A dense island
# near the bridge, the register file, irq, the pixel input registers and the control state machines
# holds a second scan flop.
CONTENT = [
    ("sdfrtp_1", 1), ("mux2_2", 2), ("xnor2_2", 1), ("a21oi_2", 2), ("o21ai_2", 2), ("and2_2", 2),
    ("or2_2", 2), ("nand2_2", 4), ("nor2_2", 4), ("inv_2", 4), ("buf_4", 2), ("diode_2", 2), ("conb_1", 2),
]
DENSE_EXTRA = [("sdfrtp_1", 1)]

# Named registers around which fixes are likeliest, with the number of islands for each group.
DENSE_GROUPS = [
    ("bridge", r"^u_apb_bridge\.", 2),
    ("regs", r"^u_regs\.", 4),
    ("irq", r"^u_regs\.irq_q", 1),
    ("pixel", r"^pixel_(valid|sof|sol)", 2),
    ("display", r"^u_display_ctrl\.state", 1),
    ("reencode", r"^u_reencode\.(busy|issue_phase|search_phase|pair_phase)", 1),
    ("sense", r"^u_sense_buf\.(receiving|reading|pending|draining)_q", 1),
    ("axi", r"^u_axi_master\.(fetch|renc|writes)_outstanding", 1),
]

SCAN_FLOP = re.compile(r"__s(e)?df")
LATCH = re.compile(r"__dl[a-z]*_")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate\w+|clkdlybuf\w+)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
FILL = re.compile(r"__fill_\d+$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--activity", required=True, help="toggle rate of each clock and clock gate")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pitch", type=float, default=170.0, help="um between grid islands")
    parser.add_argument("--chain-growth", type=float, default=0.01, help="most spares a chain takes, of its length")
    parser.add_argument("--window", type=float, nargs=2, default=(60.0, 30.0), help="um, half width and height")
    parser.add_argument("--slew-limit", type=float, default=0.14, help="ns at tt, clock pins after the spare")
    parser.add_argument("--slew-per-ff", type=float, default=0.003,
                        help="ns of leaf slew a fF, twice the mean, since sign-off read 35 ps where 1.6 ps a fF gave 16")
    parser.add_argument("--wire-ff-per-um", type=float, default=0.25)
    parser.add_argument("--setup-margin", type=float, default=0.4, help="ns, least slack at the scan source")
    parser.add_argument("--flop-reach", type=float, default=90.0,
                        help="um, spare flop to its chain neighbour and scan source, within its reach of 133 um on met3")
    parser.add_argument("--data-slew", type=float, default=0.3, help="ns at ss, most at the scan source before")
    parser.add_argument("--enable-slew", type=float, default=0.35, help="ns at ss, most at the scan enable before")
    parser.add_argument("--timing", help="cache of the slews and slacks, kept for the same layout")
    return parser.parse_args()


# LAYOUT AND TIMING

def load(session, options):
    sram = os.environ["SRAM_FLOW_LIBS"].split()
    session.read_layout(options.def_file, [os.environ["LIB_SLOW"]] + sram, [os.environ["LIB_TYPICAL"]])
    folder = os.path.dirname(options.edits)
    for corner, rules in (("slow", "RCX_RULES_MAX"), ("typical", "RCX_RULES_NOM")):
        spef = os.path.join(folder, f"islands_{corner}.spef")
        session.extract(os.environ[rules], spef)
        session.run(f"read_spef -name {corner} {spef}")
    session.run(f"read_sdc -mode func {os.environ['SDC_FUNC']}")
    srams = " ".join(library_name(path) for path in sram)
    for corner, lib in (("slow", "LIB_SLOW"), ("typical", "LIB_TYPICAL")):
        cells = library_name(os.environ[lib])
        session.run(f"define_scene func_{corner} -mode func -liberty {{{cells} {srams}}} -spef {corner}")
    session.run("set_mode func; set_propagated_clock [all_clocks]")


def clock_pin_slews(session):
    text = session.capture("foreach pin [all_registers -clock_pins] {\n"
                           "  report_slews -scenes func_typical -digits 4 $pin\n"
                           "}")
    slews = {}
    pattern = re.compile(r"^(\S+) .*\^ (\d+\.\d+):(\d+\.\d+) v (\d+\.\d+):(\d+\.\d+)$")
    for line in text.splitlines():
        if match := pattern.match(line):
            slews[match.group(1).replace("\\", "")] = max(float(value) for value in match.groups()[1:])
    if not slews:
        raise ToolError("no clock pin slews at tt")
    return slews


def pin_timing(session, pins):
    """Setup slack and slew at ss of each pin, the worst over the loaded scenes."""
    names = " ".join("{" + pin + "}" for pin in pins)
    text = session.capture(f"set index 0\nforeach pin [list {names}] {{\n"
                           "  set found [sta::find_pin $pin]\n"
                           "  puts \"pin $index [get_property $found slack_max] [get_property $found slew_max]\"\n"
                           "  incr index\n"
                           "}")
    found = {}
    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 4 and parts[0] == "pin":
            slack = 1e9 if parts[2] in ("INF", "-INF") else float(parts[2])
            found[pins[int(parts[1])]] = (slack, float(parts[3]))
    missing = [pin for pin in pins if pin not in found]
    if missing:
        raise ToolError(f"no setup slack or slew for {len(missing)} pins, first {missing[0]}")
    return found


# GEOMETRY

def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def weak(cell):
    """A drive-1 buffer or gate; registers and latches keep their scan output."""
    return re.search(r"_1$", cell) is not None and not SCAN_FLOP.search(cell) and not LATCH.search(cell)


def centre(inst, units):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def keepout_rings(block):
    """The placement blockages around the macros, which only buffers and clock cells may enter."""
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    rings = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if any(box.xMin() <= m.xMin() and box.yMin() <= m.yMin() and box.xMax() >= m.xMax() and box.yMax() >= m.yMax()
               for m in macros):
            rings.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rings


def outside_rings(runs, rings, height):
    """Runs with the parts inside a keep-out ring cut away."""
    kept = []
    for y, orient, start, end, members in runs:
        pieces = [(start, end)]
        for x0, y0, x1, y1 in rings:
            if y >= y1 or y + height <= y0:
                continue
            pieces = [part for left, right in pieces
                      for part in ((left, min(right, x0)), (max(left, x1), right)) if part[1] > part[0]]
        kept.extend([y, orient, left, right, members] for left, right in pieces)
    return kept


def fill_runs(block):
    """Runs of fill cells in each row, as (row y, orient, x0, x1 in database units, [fill insts])."""
    by_row = collections.defaultdict(list)
    for inst in block.getInsts():
        if FILL.search(inst.getMaster().getName()):
            box = inst.getBBox()
            by_row[box.yMin()].append((box.xMin(), box.xMax(), inst))
    runs = []
    for y, cells in by_row.items():
        cells.sort(key=lambda cell: cell[0])
        start, end, members = None, None, []
        for x0, x1, inst in cells:
            if start is not None and x0 == end:
                end = x1
                members.append(inst)
                continue
            if start is not None:
                runs.append([y, orient, start, end, members])
            start, end, members, orient = x0, x1, [inst], inst.getOrient()
        if start is not None:
            runs.append([y, orient, start, end, members])
    return runs


# CLOCK LEAVES AND ACTIVITY

def read_activity(path):
    rates = {}
    with open(path) as source:
        for row in csv.DictReader(line for line in source if not line.startswith("#")):
            rates[row["source"]] = float(row["toggles_per_s"])
    return rates


def leaf_source(net, cache):
    """The clock gate or port behind a leaf net, through the tree's buffers."""
    name = net.getName()
    if name in cache:
        return cache[name]
    found = None
    for bterm in net.getBTerms():
        found = bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.search(master):
            found = inst.getName()
        elif BUFFER.search(master):
            found = leaf_source(inst.findITerm("A").getNet(), cache)
    cache[name] = found
    return found


# SCAN CHAINS

def chain_of_flops(block, chains):
    """Chain and position of every scan flop, walking from each scan input through buffers and latches."""
    place = {}
    for chain in range(chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            raise ToolError(f"scan_in[{chain}] drives nothing")
        net, index = bterm.getNet(), 0
        while net is not None:
            frontier, visited, stage = [net], set(), None
            while frontier and stage is None:
                current = frontier.pop(0)
                if current.getName() in visited:
                    continue
                visited.add(current.getName())
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                    master = inst.getMaster().getName()
                    if pin == "SCD" and SCAN_FLOP.search(master):
                        stage = inst
                        break
                    if pin == "D" and LATCH.search(master):
                        stage = inst
                        break
                    if BUFFER.search(master):
                        output = inst.findITerm("X") or inst.findITerm("Y")
                        if output.getNet() is not None:
                            frontier.append(output.getNet())
            if stage is None:
                break
            if SCAN_FLOP.search(stage.getMaster().getName()):
                place[stage.getName()] = (chain, index)
                index += 1
            net = stage.findITerm("Q").getNet()
    return place


# ISLAND SITES

def grid_points(block, units, pitch):
    core = block.getCoreArea()
    x0, y0, x1, y1 = (value / units for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    columns, rows = int((x1 - x0) // pitch) + 1, int((y1 - y0) // pitch) + 1
    return [(x0 + (column + 0.5) * pitch, y0 + (row + 0.5) * pitch) for column in range(columns) for row in range(rows)]


def group_points(block, units, groups):
    points = []
    for name, pattern, count in groups:
        found = [centre(inst, units) for inst in block.getInsts()
                 if re.search(pattern, inst.getName()) and SCAN_FLOP.search(inst.getMaster().getName())]
        if not found:
            raise ToolError(f"no registers match {pattern} for the {name} islands")
        centres = [found[int(index * len(found) / count)] for index in range(count)]
        for _ in range(10):
            members = [[] for _ in centres]
            for point in found:
                nearest = min(range(len(centres)), key=lambda k: math.dist(point, centres[k]))
                members[nearest].append(point)
            centres = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
                       if group else centres[k] for k, group in enumerate(members)]
        points.extend((name, point) for point in centres)
    return points


def place_island(runs, units, site, point, window, cells, masters):
    """Cells into fill runs near the point, the widest first, each at the free place nearest the point."""
    placed = []
    px, py = point[0] * units, point[1] * units
    for kind in sorted(cells, key=lambda kind: -masters[kind].getWidth()):
        width = masters[kind].getWidth()
        margin = site if kind == "conb_1" else 0
        best = None
        for run in runs:
            y, orient, start, end, _ = run
            if abs(y - py) > window[1] * units or end - start < width + 2 * margin:
                continue
            x = min(max(px - width / 2, start + margin), end - margin - width)
            x = start + margin + round((x - start - margin) / site) * site
            if x < start + margin or x + width > end - margin or abs(x + width / 2 - px) > window[0] * units:
                continue
            cost = math.hypot(x + width / 2 - px, y - py)
            if best is None or cost < best[0]:
                best = (cost, run, x)
        if best is None:
            return None
        _, run, x = best
        placed.append((kind, x, run[0], run[1], run[4]))
        split_run(runs, run, x - (site if kind == "conb_1" else 0), x + width + (site if kind == "conb_1" else 0))
    return placed


def split_run(runs, run, x0, x1):
    y, orient, start, end, members = run
    runs.remove(run)
    if x0 > start:
        runs.append([y, orient, start, x0, members])
    if end > x1:
        runs.append([y, orient, x1, end, members])


def cached_timing(options):
    """Clock-pin slews at tt and setup slacks at ss are measured once for a layout."""
    with open(options.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    if options.timing and os.path.isfile(options.timing):
        with open(options.timing) as cache:
            kept = json.load(cache)
        if kept.get("layout") == digest and "drivers" in kept:
            return digest, kept
    return digest, None


def main():
    options = arguments()
    session = Session()
    digest, kept = cached_timing(options)
    if kept is None:
        load(session, options)
    else:
        for lef in [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_FLOW_LEFS"].split()]:
            session.run(f"read_lef {lef}")
        session.run(f"read_def {options.def_file}")
    block = session.design.getBlock()
    db = session.design.getTech().getDB()
    units = block.getDbUnitsPerMicron()
    site = block.getRows()[0].getSite().getWidth()
    masters = {kind: db.findMaster(CELL + kind) for kind, _ in CONTENT + DENSE_EXTRA}
    missing = [kind for kind, master in masters.items() if master is None]
    if missing:
        raise ToolError(f"no cell {missing[0]}")

    # fill, islands and their cells
    runs = outside_rings(fill_runs(block), keepout_rings(block), block.getRows()[0].getSite().getHeight())
    islands = [("grid", point) for point in grid_points(block, units, options.pitch)]
    dense = group_points(block, units, DENSE_GROUPS)
    islands = dense + islands
    placements = []
    for index, (kind, point) in enumerate(islands):
        cells = [name for name, count in CONTENT for _ in range(count)]
        if kind != "grid":
            cells += [name for name, count in DENSE_EXTRA for _ in range(count)]
        if kind == "grid" and any(math.dist(point, other) < options.pitch / 2 for other_kind, other in dense):
            continue
        found = place_island(runs, units, site, point, options.window, cells, masters)

        # A dense island where the logic is packed may spread twice as far.
        if found is None and kind != "grid":
            found = place_island(runs, units, site, point, [2 * size for size in options.window], cells, masters)
        if found is None:
            print(f"{kind} island at {point[0]:.0f} {point[1]:.0f} um: too little fill within the window")
            continue
        placements.append((f"spare_{len(placements):03d}", kind, point, found))

    # clock leaves, their activity and slew at tt
    rates = read_activity(options.activity)
    slews = kept["slews"] if kept else clock_pin_slews(session)
    cache = {}
    leaves = {}
    for inst in block.getInsts():
        if not SCAN_FLOP.search(inst.getMaster().getName()):
            continue
        net = inst.findITerm("CLK").getNet()
        if net is None:
            continue
        entry = leaves.setdefault(net.getName(), {"slew": 0.0, "sinks": [], "register_file": False})
        pin = inst.getName().replace("\\", "") + "/CLK"
        if pin not in slews:
            raise ToolError(f"no slew at tt for {pin}")
        entry["slew"] = max(entry["slew"], slews[pin])
        entry["sinks"].append(centre(inst, units))
        entry["register_file"] |= inst.getName().startswith("u_regs.")
    for name, entry in leaves.items():
        source = leaf_source(block.findNet(name), cache)
        if source not in rates:
            raise ToolError(f"leaf {name} comes from {source}, which has no activity")
        entry["source"] = source
        entry["activity"] = rates[source] / rates["clk"]

    # chain neighbours: a spare goes before a flop B, on B's leaf, taking B's scan input
    chains = int(os.environ["SCAN_CHAINS"])
    order = chain_of_flops(block, chains)
    lengths = collections.Counter(chain for chain, _ in order.values())
    candidates = []
    # A spare never stands at a chain's end, nor ahead of a synchronizer's stage.
    for name, (chain, index) in order.items():
        if index == 0 or re.search(r"sync", name):
            continue
        inst = block.findInst(name)
        scan = inst.findITerm("SCD").getNet()
        clock = inst.findITerm("CLK").getNet()
        if scan is None or clock is None:
            continue
        enable = inst.findITerm("SCE").getNet()
        source = [iterm for iterm in scan.getITerms() if iterm.isOutputSignal()]
        enable_source = [iterm for iterm in enable.getITerms() if iterm.isOutputSignal()] if enable else []
        if not source or not enable_source:
            continue
        driver, enable_driver = source[0], enable_source[0]
        candidates.append({"flop": name, "chain": chain, "point": centre(inst, units), "leaf": clock.getName(),
                           "driver": f"{driver.getInst().getName()}/{driver.getMTerm().getName()}",
                           "driver_cell": driver.getInst().getMaster().getName(),
                           "driver_point": centre(driver.getInst(), units),
                           "enable": f"{enable_driver.getInst().getName()}/{enable_driver.getMTerm().getName()}"})
    pins = sorted({candidate[key] for candidate in candidates for key in ("driver", "enable")})
    drivers = kept["drivers"] if kept else pin_timing(session, pins)
    if options.timing and kept is None:
        with open(options.timing, "w") as cache_file:
            json.dump({"layout": digest, "slews": slews, "drivers": drivers}, cache_file)

    flops = [cell for _, _, _, cells in placements for cell in cells if cell[0] == "sdfrtp_1"]
    added = collections.Counter()
    quota = int(options.chain_growth * min(lengths.values()))
    used_leaves = collections.Counter()
    used_flops = set()
    links = {}
    lonely = set()
    pin_ff = float(os.environ.get("SPARE_CLOCK_PIN_FF", "1.8"))
    flop_points = {}
    for name, kind, point, cells in placements:
        flop_cells = [cell for cell in cells if cell[0] == "sdfrtp_1"]
        for number, (_, x, y, _, _) in enumerate(flop_cells):
            width = masters["sdfrtp_1"].getWidth()
            flop_points[(name, number)] = ((x + width / 2) / units, (y + masters["sdfrtp_1"].getHeight() / 2) / units)
    for name, kind, point, cells in placements:
        for number in range(sum(1 for cell in cells if cell[0] == "sdfrtp_1")):
            best = None
            refused = collections.Counter()
            for candidate in candidates:
                distance = math.dist(point, candidate["point"])
                if distance > 2 * options.flop_reach or candidate["flop"] in used_flops:
                    continue
                leaf = leaves[candidate["leaf"]]
                reach = min(manhattan(flop_points[(name, number)], sink) for sink in leaf["sinks"])
                slew = leaf["slew"] + options.slew_per_ff * (pin_ff + options.wire_ff_per_um * reach)
                if added[candidate["chain"]] >= quota:
                    refused["chain quota"] += 1
                elif used_leaves[candidate["leaf"]] >= 1:
                    refused["leaf taken"] += 1
                elif drivers[candidate["driver"]][0] < options.setup_margin:
                    refused["setup"] += 1
                elif slew > options.slew_limit:
                    refused["clock slew"] += 1

                # The spare's scan input, its output to B and its scan enable add wire to nets that
                # must stay under the 0.5 ns slew limit at ss, so weak or busy drivers are passed over.
                elif weak(candidate["driver_cell"]) or drivers[candidate["driver"]][1] > options.data_slew:
                    refused["scan source slew"] += 1
                elif drivers[candidate["enable"]][1] > options.enable_slew:
                    refused["scan enable slew"] += 1
                elif manhattan(flop_points[(name, number)], candidate["point"]) > options.flop_reach or \
                        manhattan(flop_points[(name, number)], candidate["driver_point"]) > options.flop_reach:
                    refused["reach"] += 1

                # Fixes near the register file need its clock, so its islands' flops go on its leaves.
                elif kind in ("regs", "irq") and not leaf["register_file"]:
                    refused["not the register file's leaf"] += 1
                elif kind == "bridge" and leaf["source"] not in ("clk", "pclk"):
                    refused["gated leaf"] += 1
                else:
                    cost = (leaf["activity"] if kind not in ("regs", "bridge", "irq") else 0.0, distance)
                    if best is None or cost < best[0]:
                        best = (cost, candidate, slew)
            if best is None:
                print(f"{name} ({kind}) at {point[0]:.0f} {point[1]:.0f} um: no chain neighbour, "
                      + (", ".join(f"{count} {why}" for why, count in refused.items()) or "no scan flop in reach"))
                lonely.add(name)
                continue
            _, candidate, slew = best
            added[candidate["chain"]] += 1
            used_leaves[candidate["leaf"]] += 1
            used_flops.add(candidate["flop"])
            links[(name, number)] = (candidate, slew)

    # An island with no chain neighbour that keeps every limit stands where no register is near, in a
    # channel between macros or on the east strip, so it is left out.
    placements = [placement for placement in placements if placement[0] not in lonely]
    links = {key: value for key, value in links.items() if key[0] not in lonely}

    # EDIT LIST
    removed = set()
    with open(options.edits, "w") as edits, open(options.table, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["island", "kind", "x_um", "y_um", "cells", "flop", "before", "chain", "leaf", "source",
                         "activity", "leaf_slew_tt_ns", "slew_after_ns"])
        for name, kind, point, cells in placements:
            flop_number = 0
            tie = 0
            for position, (cell, x, y, orient, members) in enumerate(cells):
                box = (x, y, x + masters[cell].getWidth(), y + masters[cell].getHeight())
                for fill in members:
                    fb = fill.getBBox()
                    if fb.xMin() < box[2] and fb.xMax() > box[0] and fill.getName() not in removed:
                        removed.add(fill.getName())
                        edits.write(f"spare_remove_fill {fill.getName()}\n")
                instance = f"{name}_{cell.replace('_', '')}_{position}"
                edits.write(f"spare_place {instance} {CELL}{cell} {x} {y} {orient}\n")
                if cell == "conb_1":
                    tie += 1
                    edits.write(f"spare_tie_source {name} {instance} {tie}\n")
            for position, (cell, x, y, orient, members) in enumerate(cells):
                instance = f"{name}_{cell.replace('_', '')}_{position}"
                if cell == "conb_1":
                    continue
                edits.write(f"spare_tie_inputs {name} {instance}\n")
                if cell == "sdfrtp_1":
                    candidate, slew = links[(name, flop_number)]
                    leaf = leaves[candidate["leaf"]]
                    edits.write(f"spare_link {instance} {{{candidate['flop']}}}\n")
                    writer.writerow([name, kind, f"{point[0]:.1f}", f"{point[1]:.1f}", len(cells), instance,
                                     candidate["flop"], candidate["chain"], candidate["leaf"], leaf["source"],
                                     f"{leaf['activity']:.3f}", f"{leaf['slew']:.4f}", f"{slew:.4f}"])
                    flop_number += 1

    kinds = collections.Counter(cell for _, _, _, cells in placements for cell, *_ in cells)
    area = sum(masters[kind].getWidth() * masters[kind].getHeight() for kind in kinds for _ in range(kinds[kind]))
    print(f"islands: {len(placements)} ({sum(1 for p in placements if p[1] != 'grid')} dense), {len(lonely)} left out "
          f"with no chain neighbour that keeps every limit, "
          f"{sum(kinds.values())} cells, {area / units / units:.0f} um2, {len(removed)} fill cells taken")
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print("chains before: " + ", ".join(str(lengths[chain]) for chain in range(chains)))
    print("chains after: " + ", ".join(str(lengths[chain] + added[chain]) for chain in range(chains)))
    activity = sum(leaves[candidate["leaf"]]["activity"] for candidate, _ in links.values())
    print(f"spare flops: {len(links)}, on leaves of summed activity {activity:.2f} (one running leaf = 1)")


try:
    main()
except ToolError as error:
    print(f"FAIL {error}")
    sys.exit(1)

import argparse
import os
import re
import sys

from openroad import Design, Tech

WEST_ORDER = ("pix_", "drv_", "axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r", "sns_")
NORTH_ORDER = ("apb_", "clk", "pclk", "rst_n", "presetn", "irq", "scan_en", "test_mode", "scan_in", "scan_out")
TAP_OR_FILL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)")
SCAN_FLOP = re.compile(r"__s(e)?df")
LATCH = re.compile(r"__dl[a-z]*_")
BUFFER = re.compile(r"__(bufbuf|bufinv|buf|clkbuf|inv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")

failures = []


def pending_keys():
    try:
        lines = open("signoff/pending").read().splitlines()
    except FileNotFoundError:
        return set()
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def fail(message):
    key = message.split()[0] + "_" + message.split()[1]
    if key in pending_keys():
        print(f"OPEN {message} (listed as {key} in signoff/pending)")
        return
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def load(def_file):
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_LEFS"].split()]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    return tech, design, design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or TAP_OR_FILL.search(master.getName()):
            continue
        yield inst


def cell_area(block, insts):
    return sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in insts)


def row_boxes(block):
    return [box_of(block, row.getBBox()) for row in block.getRows()]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# UTILIZATION

def lef_sizes():
    sizes = {}
    for lef in [os.environ["CELL_LEF"], *os.environ["SRAM_LEFS"].split()]:
        name = None
        with open(lef) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, float("-inf")
        for low, high in spans:
            if high > max(low, top):
                covered += high - max(low, top)
            top = max(top, high)
        area += covered * (right - left)
    return area


def check_utilization(def_file, limit):
    # The plan's figure: cells of the scan netlist over the core less the macros and their keep-out rings.
    with open(def_file) as source:
        text = source.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    sizes = lef_sizes()
    rows = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units, int(y) / units + 2.72)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = 0.0
    macros = []
    for entry in components.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if master.startswith("sky130_sram"):
            x, y, orient = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", entry).groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
        elif master in sizes and not TAP_OR_FILL.search(master):
            cells += sizes[master][0] * sizes[master][1]
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    rects = [tuple(int(v) / units for v in rect) for rect in
             re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1))] if blockages else []
    rings = [r for r in rects if any(r[0] <= m[0] and r[1] <= m[1] and r[2] >= m[2] and r[3] >= m[3] for m in macros)]
    kept_out = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in rings + macros]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area([b for b in kept_out if b[2] > b[0] and b[3] > b[1]])
    share = 100 * cells / free
    note(f"utilization at the floorplan {share:.1f}% ({cells / 1e6:.3f} mm2 of cells over {free / 1e6:.3f} mm2 "
         f"outside {len(macros)} macros and {len(rings)} keep-out rings)")
    if share > limit:
        fail(f"utilization {share:.1f}% is over {limit:.1f}%")


def check_region_density(block, tile, spread):
    core = box_of(block, block.getDieArea())
    columns = int((core[2] - core[0]) // tile) + 1
    rows = int((core[3] - core[1]) // tile) + 1
    free = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    rings = keepout_rings(block)
    pieces = []
    for box in row_boxes(block):
        spans = [(box[0], box[2])]
        for ring in rings:
            if ring[1] >= box[3] or ring[3] <= box[1]:
                continue
            spans = [part for left, right in spans
                     for part in ((left, min(right, ring[0])), (max(left, ring[2]), right)) if part[1] > part[0]]
        pieces.extend((left, box[1], right, box[3]) for left, right in spans)
    for box in pieces:
        row = int((box[1] - core[1]) // tile)
        for column in range(int((box[0] - core[0]) // tile), int((box[2] - core[0]) // tile) + 1):
            left = core[0] + column * tile
            free[row][column] += max(0.0, min(box[2], left + tile) - max(box[0], left)) * (box[3] - box[1])
    for inst in standard_cells(block):
        box = box_of(block, inst.getBBox())
        row = int(((box[1] + box[3]) / 2 - core[1]) // tile)
        column = int(((box[0] + box[2]) / 2 - core[0]) // tile)
        used[row][column] += (box[2] - box[0]) * (box[3] - box[1])
    # A tile counts only where at least a quarter of it is placeable, so slivers beside the macros
    # do not decide the figure. The average is taken over all placeable area.
    average = sum(map(sum, used)) / sum(map(sum, free))
    tiles = [(used[r][c] / free[r][c], r, c) for r in range(rows) for c in range(columns) if free[r][c] > 0.25 * tile * tile]
    if not tiles:
        fail("no placeable tile found for the density check")
        return
    density, row, column = max(tiles)
    excess = 100 * (density - average)
    over = sum(1 for t in tiles if 100 * (t[0] - average) > spread)
    note(f"placed density {100 * average:.1f}% on average over the placeable area; densest {tile:.0f} um tile "
         f"{100 * density:.1f}% at ({core[0] + column * tile:.0f}, {core[1] + row * tile:.0f}), "
         f"{excess:+.1f} points; {over} of {len(tiles)} tiles more than {spread:.0f} points above the average")
    if excess > spread:
        fail(f"region density {100 * density:.1f}% is {excess:.1f} points above the average {100 * average:.1f}%, "
             f"more than {spread:.0f}")


# MACROS AND KEEP-OUTS

def keepout_rings(block):
    boxes = [box_of(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    rings = []
    for blockage in block.getBlockages():
        box = box_of(block, blockage.getBBox())
        if any(box[0] <= m[0] and box[1] <= m[1] and box[2] >= m[2] and box[3] >= m[3] for m in boxes):
            rings.append(box)
    return rings


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, channel, clearance, capture_reach):
    core = box_of(block, block.getCoreArea())
    found = macros(block)
    if len(found) != 12:
        fail(f"{len(found)} macros, not 12")
    boxes = {inst.getName(): box_of(block, inst.getBBox()) for inst in found}
    for inst in found:
        name = inst.getName()
        box = boxes[name]
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is not fixed ({inst.getPlacementStatus()})")
        edges = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if min(edges) < clearance - 0.01:
            fail(f"{name} is {min(edges):.2f} um from the core edge, under {clearance:.0f} um")
        for other, other_box in boxes.items():
            if other <= name:
                continue
            gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
            gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
            if max(gap_x, gap_y) < channel - 0.01:
                fail(f"{name} and {other} are {max(gap_x, gap_y):.2f} um apart, under {channel:.0f} um")
    check_keepouts(block, found)
    check_capture(block, found, boxes, capture_reach)


def check_keepouts(block, found):
    # Only buffers on long wires, the clock tree, the read-data registers and the wells' own cells may stand in a ring.
    rings = keepout_rings(block)
    allowed = re.compile(r"__((clk)?(buf|inv|bufbuf|bufinv|dlybuf\w*|invlp)_|diode|tapvpwrvgnd|fill|decap|conb)")
    captured = {load.getInst().getName() for inst in found for iterm in inst.getITerms()
                if re.match(r"dout[01]\[", iterm.getMTerm().getName()) and iterm.getNet() is not None
                for load in iterm.getNet().getITerms()}
    inside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        if allowed.search(master.getName()) or inst.getName() in captured:
            continue
        box = box_of(block, inst.getBBox())
        for ring_box in rings:
            if overlap(ring_box, box) > 0:
                inside += 1
                if inside <= 5:
                    fail(f"{inst.getName()} ({master.getName()}) lies in a keep-out ring")
                break
    if inside > 5:
        fail(f"{inside} logic cells in all lie in keep-out rings")
    note(f"keep-outs: {len(rings)} rings, {inside} logic cells in them")
    if len(rings) != len(found):
        fail(f"{len(rings)} keep-out rings for {len(found)} macros")


def face_of(pin, macro):
    distances = {"west": pin[0] - macro[0], "south": pin[1] - macro[1],
                 "east": macro[2] - pin[2], "north": macro[3] - pin[3]}
    return min(distances, key=distances.get)


def check_capture(block, found, boxes, reach):
    # Read data leaves each macro after the falling edge, so its register must sit just outside the pin's face.
    worst = 0.0
    for inst in found:
        macro = boxes[inst.getName()]
        for iterm in inst.getITerms():
            if not re.match(r"dout[01]\[", iterm.getMTerm().getName()) or iterm.getNet() is None:
                continue
            pin = box_of(block, iterm.getBBox())
            face = face_of(pin, macro)
            for load in iterm.getNet().getITerms():
                register = load.getInst()
                if register == inst or not SCAN_FLOP.search(register.getMaster().getName()):
                    continue
                cell = box_of(block, register.getBBox())
                distance = abs((cell[0] + cell[2]) / 2 - (pin[0] + pin[2]) / 2) + abs((cell[1] + cell[3]) / 2 - (pin[1] + pin[3]) / 2)
                beyond = {"north": cell[1] >= macro[3], "south": cell[3] <= macro[1],
                          "east": cell[0] >= macro[2], "west": cell[2] <= macro[0]}[face]
                worst = max(worst, distance)
                if distance > reach or not beyond:
                    fail(f"{register.getName()} is {distance:.0f} um from {inst.getName()}/{iterm.getMTerm().getName()} "
                         f"on its {face} face{'' if beyond else ', but not beyond that face'}")
    note(f"capture registers: farthest {worst:.0f} um from its read-data pin")


# PINS

def port_order(names, prefixes):
    """Sort key: the group's place in the specification's order, then the bit index."""
    keys = []
    for name in names:
        base, index = re.match(r"(.*?)(?:\[(\d+)\])?$", name).groups()
        group = next((place for place, prefix in enumerate(prefixes)
                      if base == prefix or (base.startswith(prefix) and (prefix.endswith("_") or prefix.startswith("axi_")))),
                     None)
        keys.append((group, base, int(index or 0)))
    return keys


def check_pins(block, rtl_order):
    die = box_of(block, block.getDieArea())
    sides = {"west": [], "north": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = box_of(block, bterm.getBBox())
        west = name.startswith(("pix_", "drv_", "axi_", "sns_"))
        if west and abs(box[0] - die[0]) < 0.01:
            sides["west"].append((-(box[1] + box[3]) / 2, name))
        elif not west and abs(box[3] - die[3]) < 0.01:
            sides["north"].append(((box[0] + box[2]) / 2, name))
        else:
            fail(f"pin {name} is not on the {'west' if west else 'north'} edge")
    for side, prefixes in (("west", WEST_ORDER), ("north", NORTH_ORDER)):
        placed = [name for _, name in sorted(sides[side])]
        keys = port_order(placed, prefixes)
        declared = {base: place for place, base in enumerate(rtl_order)}
        ranked = [(group, declared.get(base, -1), index) for group, base, index in keys]
        for (before, name_before), (after, name_after) in zip(zip(ranked, placed), list(zip(ranked, placed))[1:]):
            if before[0] is None or after[0] is None:
                fail(f"{side} pin {name_before if before[0] is None else name_after} has no place in the order")
            elif after < before:
                fail(f"{side} pins out of order: {name_before} before {name_after}")
        note(f"{side} edge: {len(placed)} pins")


def declared_ports(netlist):
    with open(netlist) as source:
        match = re.search(r"\bmodule\s+bormio_cmp\s*\((.*?)\);", source.read(), re.S)
    return [name.strip().lstrip("\\") for name in match.group(1).split(",")]


# SCAN CHAINS

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    for _ in range(32):
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        following = inst.findITerm("CLK") or inst.findITerm("A")
        if following is None or following.getNet() is None:
            return None
        net = following.getNet()
    return None


def next_stage(net):
    """The next scan input or lockup latch behind a net, through buffers, or the scan output it reaches."""
    frontier, visited, ends = [net], set(), []
    while frontier:
        net = frontier.pop(0)
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        ends.extend(bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD":
                return "flop", inst
            if pin == "D" and LATCH.search(master):
                return "latch", inst
            if BUFFER.search(master):
                output = inst.findITerm("X") or inst.findITerm("Y")
                if output.getNet() is not None:
                    frontier.append(output.getNet())
    return "end", ends


def first_stage(inst, domain):
    """A register loaded from a constant or from another clock's register."""
    data = inst.findITerm("D").getNet()
    source = driver(data) if data is not None else None
    if source is None:
        return data is None
    master = source.getInst().getMaster().getName()
    other = domain.get(source.getInst().getName())
    return "__conb" in master or (other is not None and other != domain[inst.getName()])


def check_chains(block, count, tolerance):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.search(inst.getMaster().getName())]
    domain = {}
    for inst in flops:
        clock = inst.findITerm("CLK") or inst.findITerm("CLK_N")
        domain[inst.getName()] = clock_port(clock.getNet()) if clock.getNet() else None
    seen = set()
    lengths = []
    for chain in range(count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"scan_in[{chain}] is missing or drives nothing")
            continue
        net, length, previous, latched = bterm.getNet(), 0, None, False
        while True:
            kind, found = next_stage(net)
            if kind == "end":
                break
            if kind == "flop":
                name = found.getName()
                if name in seen:
                    fail(f"chain {chain} loops at {name}")
                    break
                seen.add(name)
                if previous is not None and domain[previous.getName()] != domain[name] and not latched:
                    fail(f"chain {chain} passes from {domain[previous.getName()]} to {domain[name]} at {name} without a lockup latch")
                previous, latched = found, False
                length += 1
            else:
                latched = True
            net = found.findITerm("Q").getNet()
            if net is None:
                break
        if kind != "end" or f"scan_out[{chain}]" not in found:
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        if previous is not None and first_stage(previous, domain):
            fail(f"chain {chain} ends on {previous.getName()}, a synchronizer's first stage or a constant register")
        lengths.append(length)
    missing = len(flops) - len(seen)
    if missing:
        fail(f"{missing} of {len(flops)} scan flops are on no chain")
    if len(lengths) == count and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        note(f"chains: {', '.join(str(length) for length in lengths)} flops, spread {100 * spread:.2f}%")
        if spread > tolerance:
            fail(f"chain lengths differ by {100 * spread:.2f}%, over {100 * tolerance:.0f}%")


# LAYERS

def check_layers(block, def_file):
    low, high = os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]
    if (low, high) != ("met1", "met5"):
        fail(f"signal routing runs on {low} to {high}, not met1 to met5")
    with open(def_file) as source:
        text = source.read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    # A wire runs between two points. A single point with a via is pin access and may start on li1.
    wired = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+\d+)?\s+\([^)]*\)\s+\(", nets.group(1))) if nets else set()
    stray = wired - {"met1", "met2", "met3", "met4", "met5"}
    if stray:
        fail(f"signal wires on {sorted(stray)}")
    grid_layers = set(os.environ["PDN_LAYERS"].split())
    if grid_layers != {"met1", "met4", "met5"}:
        fail(f"grid layers are {sorted(grid_layers)}, not met1 rails with met4 and met5 straps")
    used = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getWireShapeType() == "DRCFILL":
                    continue
                layer = shape.getTechLayer().getName()
                vertical = shape.getDY() > shape.getDX()
                used.setdefault(layer, set()).add("vertical" if vertical else "horizontal")
    note(f"grid shapes: {', '.join(f'{layer} {sorted(kinds)}' for layer, kinds in sorted(used.items()))}")
    if set(used) - {"met1", "met4", "met5"}:
        fail(f"grid shapes on {sorted(set(used) - {'met1', 'met4', 'met5'})}")
    if "vertical" not in used.get("met4", set()) or "horizontal" not in used.get("met5", set()):
        fail("the grid lacks vertical met4 or horizontal met5 straps")
    for inst in macros(block):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not connected to the grid")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the utilization")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the declared port order")
    arguments = parser.parse_args()

    tech, design, block = load(arguments.placed)
    print(f"check_floorplan: {arguments.placed}")
    target = float(os.environ["CORE_UTILIZATION"])
    check_utilization(arguments.floorplan or arguments.placed, target + 1.0)
    check_region_density(block, float(os.environ["DENSITY_TILE"]), float(os.environ["DENSITY_SPREAD"]))
    check_macros(block, float(os.environ["MACRO_CHANNEL"]), float(os.environ["MACRO_EDGE_CLEARANCE"]),
                 float(os.environ["CAPTURE_REACH"]))
    check_pins(block, declared_ports(arguments.netlist))
    check_chains(block, int(os.environ["SCAN_CHAINS"]), 0.02)
    check_layers(block, arguments.placed)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()

import math
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

TOP = "bormio_cmp"
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def setting(name, kind=float):
    return kind(os.environ[name])


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, pitch, origin=0.0):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, by coordinate compression."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
            top = max(top, high)
        area += covered * (right - left)
    return area


# DESIGN QUERIES

def load_design():
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_FLOW_LEFS"].split()]:
        tech.readLef(lef)
    for lib in [os.environ["LIB_SLOW"], *os.environ["SRAM_FLOW_LIBS"].split()]:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readVerilog(sys.argv[1])
    design.link(TOP)
    return tech, design


def find_macros(block):
    """Macros by role, ordered by their index in the instance name."""
    roles = {"strip_store": {}, "base_grid": {}, "sense_buffer": {}}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"u_(strip_store|base_grid|sense_buffer)_(\d+)\.u_macro$", inst.getName())
        if not match:
            sys.exit(f"floorplan: macro {inst.getName()} has no known role")
        roles[match.group(1)][int(match.group(2))] = inst
    expected = {"strip_store": 6, "base_grid": 2, "sense_buffer": 4}
    for role, count in expected.items():
        if sorted(roles[role]) != list(range(count)):
            sys.exit(f"floorplan: expected {role} 0..{count - 1}, found {sorted(roles[role])}")
    return {role: [found[index] for index in sorted(found)] for role, found in roles.items()}


def capture_faces(design, macro, units):
    """Faces whose read-data pins feed registers, with the pins' x span and the registers."""
    faces = {}
    for iterm in macro.getITerms():
        name = iterm.getMTerm().getName()
        match = re.match(r"dout[01]\[", name)
        net = iterm.getNet()
        if not match or net is None:
            continue
        registers = [other.getInst() for other in net.getITerms()
                     if other.getInst() != macro and design.isSequential(other.getInst().getMaster())]
        if not registers:
            continue
        box = iterm.getMTerm().getBBox()
        face = "north" if box.yMax() > macro.getMaster().getHeight() / 2 else "south"
        center = (box.xMin() + box.xMax()) / 2 / units
        entry = faces.setdefault(face, {"low": center, "high": center, "registers": []})
        entry["low"] = min(entry["low"], center)
        entry["high"] = max(entry["high"], center)
        entry["registers"].extend(registers)
    return faces


def scan_cell_area(block, design, units):
    """Standard-cell area once every flip-flop is swapped for its scan twin."""
    masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if design.isSequential(master) and master.getName().startswith(("sky130_fd_sc_hd__df", "sky130_fd_sc_hd__edf")):
            twin = "sky130_fd_sc_hd__s" + master.getName().split("__")[1]
            master = masters.get(twin, master)
        area += master.getWidth() * master.getHeight() / units / units
    return area


# OUTLINE

def outline(die_width):
    die_height = round(die_width * setting("DIE_ASPECT") / 0.005) * 0.005
    margin = setting("CORE_MARGIN")
    core_x0 = snap_up(margin, SITE_WIDTH)
    core_y0 = snap_up(margin, ROW_HEIGHT)
    core_x1 = core_x0 + snap_down(die_width - 2 * margin, SITE_WIDTH)
    core_y1 = core_y0 + snap_down(die_height - 2 * margin, ROW_HEIGHT)
    return (0.0, 0.0, die_width, die_height), (core_x0, core_y0, core_x1, core_y1)


def macro_plan(core, sizes):
    """Two columns of six, strip stores beside the logic band and the rest behind them."""
    channel = setting("MACRO_CHANNEL")
    clearance = setting("MACRO_EDGE_CLEARANCE")
    grid_pitch, grid_offset = (float(word) for word in os.environ["MACRO_TOP_GRID"].split())
    core_x0, core_y0, core_x1, core_y1 = core
    big_width, big_height = sizes["strip_store"]
    small_width, small_height = sizes["base_grid"]

    east_right = core_x1 - clearance
    east_x = snap_down(east_right - big_width, SITE_WIDTH, core_x0)
    west_x = snap_down(east_x - channel - big_width, SITE_WIDTH, core_x0)
    band_east = west_x - channel

    # Each row's top edge sits just above a line of the SRAM routing grid, and the channel stays at least 60 um.
    tops = [snap_down(core_y1 - clearance - grid_offset, grid_pitch) + grid_offset]
    for _ in range(5):
        tops.append(snap_down(tops[-1] - big_height - channel - grid_offset, grid_pitch) + grid_offset)
    if tops[-1] - big_height < core_y0 + clearance:
        sys.exit(f"floorplan: the stack of six rows ends at {tops[-1] - big_height:.2f}, below the core's clearance")

    placements = []
    for row in range(6):
        placements.append(("strip_store", row, row, west_x, tops[row] - big_height))
    for index in range(2):
        x = snap_down(east_right - small_width, SITE_WIDTH, core_x0)
        placements.append(("base_grid", index, index, x, tops[index] - small_height))
    for index in range(4):
        placements.append(("sense_buffer", index, index + 2, east_x, tops[index + 2] - big_height))
    return placements, tops, band_east, west_x, east_x


def keepouts(core, placements, tops, sizes, west_x, east_x):
    """Rings around each macro's row slot that meet their neighbours' at the channel's middle."""
    half_channel = setting("MACRO_CHANNEL") / 2
    clearance = setting("MACRO_EDGE_CLEARANCE")
    slot_height = sizes["strip_store"][1]
    big_width = sizes["strip_store"][0]
    column_middle = (west_x + big_width + east_x) / 2
    rings = []
    for role, _, row, x, _ in placements:
        # A narrower macro's slot spans its column, so no pocket is left beside it.
        x0 = west_x if x < east_x else east_x
        x1 = x0 + big_width
        y0, y1 = tops[row] - slot_height, tops[row]
        top = core[3] if core[3] - y1 <= clearance + 1.0 else y1 + half_channel
        if row > 0:
            top = (y1 + tops[row - 1] - slot_height) / 2
        bottom = core[1] if y0 - core[1] <= clearance + 1.0 else y0 - half_channel
        if row < len(tops) - 1:
            bottom = (y0 + tops[row + 1]) / 2
        left = column_middle if x0 == east_x else x0 - half_channel
        right = core[2] if core[2] - x1 <= clearance + 1.0 else x1 + half_channel
        if x0 == west_x:
            right = column_middle
        rings.append((left, bottom, right, top))
    return rings


def capture_strips(design, macros, placements, sizes, units):
    rows = setting("CAPTURE_STRIP_ROWS", int)
    gap = setting("CAPTURE_STRIP_GAP")
    margin = setting("CAPTURE_STRIP_MARGIN")
    strips = []
    for role, index, _, x, y in placements:
        macro = macros[role][index]
        height = sizes[role][1]
        for face, entry in capture_faces(design, macro, units).items():
            x0 = snap_down(x + entry["low"] - margin, SITE_WIDTH)
            x1 = snap_up(x + entry["high"] + margin, SITE_WIDTH)
            if face == "north":
                y0 = snap_up(y + height + gap, ROW_HEIGHT)
                y1 = y0 + rows * ROW_HEIGHT
            else:
                y1 = snap_down(y - gap, ROW_HEIGHT)
                y0 = y1 - rows * ROW_HEIGHT
            strips.append({"name": f"capture_{role}_{index}_{face}", "box": (x0, y0, x1, y1),
                           "registers": entry["registers"]})
    return strips


def channel_mouths(core, rings, tops, sizes, band_east, west_x, east_x):
    """Soft blockages where the channels open into placeable area."""
    depth = setting("CHANNEL_MOUTH_DEPTH")
    channel = setting("MACRO_CHANNEL")
    slot_height = sizes["strip_store"][1]
    ring_west = west_x - channel / 2
    mouths = []
    for row in range(5):
        low, high = tops[row + 1], tops[row] - slot_height
        mouths.append((ring_west - depth, low - depth / 2, ring_west, high + depth / 2))
    stack_bottom = min(ring[1] for ring in rings)
    if stack_bottom - core[1] > depth:
        for left, right in ((band_east, west_x), (west_x + sizes["strip_store"][0], east_x)):
            mouths.append((left - depth / 2, stack_bottom - depth, right + depth / 2, stack_bottom))
    return mouths


def plan(design, block, units, die_width):
    macros = find_macros(block)
    sizes = {role: (found[0].getMaster().getWidth() / units, found[0].getMaster().getHeight() / units)
             for role, found in macros.items()}
    die, core = outline(die_width)
    placements, tops, band_east, west_x, east_x = macro_plan(core, sizes)
    strips = capture_strips(design, macros, placements, sizes, units)
    rings = keepouts(core, placements, tops, sizes, west_x, east_x)
    mouths = channel_mouths(core, rings, tops, sizes, band_east, west_x, east_x)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_boxes = [(x, y, x + sizes[role][0], y + sizes[role][1]) for role, _, _, x, y in placements]
    free_area = core_area - union_area(rings + macro_boxes, core)
    return {"macros": macros, "sizes": sizes, "die": die, "core": core, "placements": placements,
            "strips": strips, "rings": rings, "mouths": mouths, "band_east": band_east,
            "free_area": free_area}


# TCL OUTPUT

def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def box_words(box):
    return " ".join(microns(value) for value in box)


def write_tcl(layout, design, folder):
    die, core = layout["die"], layout["core"]
    outline_lines = [f"initialize_floorplan -site unithd -die_area {{{box_words(die)}}} -core_area {{{box_words(core)}}}"]

    lines = ["# MACROS", "# R0 keeps port 1 read data on the north face, toward the capture strip in the channel above."]
    for role, index, _, x, y in layout["placements"]:
        name = layout["macros"][role][index].getName()
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{microns(x)} {microns(y)}}} -orientation R0 -exact")
    lines += ["", "# KEEP-OUTS",
              "# The rings keep logic out of the channels, while repair and clock buffers may still stand on the long wires there."]
    lines += [f"create_blockage -soft -region {{{box_words(box)}}}" for box in layout["rings"]]
    lines += ["", "# CHANNEL MOUTHS"]
    lines += [f"create_blockage -soft -region {{{box_words(box)}}}" for box in layout["mouths"]]
    lines += ["", "# CAPTURE STRIPS", "set block [ord::get_db_block]"]
    units = design.getBlock().getDbUnitsPerMicron()
    for strip in layout["strips"]:
        dbu = [round(value * units) for value in strip["box"]]
        lines.append(f"set region [odb::dbRegion_create $block {strip['name']}]")
        lines.append(f"odb::dbBox_create $region {' '.join(str(value) for value in dbu)}")
        lines.append("$region setRegionType INCLUSIVE")
        for register in strip["registers"]:
            lines.append(f"$region addInst [$block findInst {{{register.getName()}}}]")

    pin_lines = pins.place_commands(design.getBlock(), sys.argv[1], die, core, layout["band_east"])

    for name, text in (("outline", outline_lines), ("macros", lines), ("pins", pin_lines)):
        with open(os.path.join(folder, f"floorplan_{name}.tcl"), "w") as output:
            output.write("\n".join(text) + "\n")


def fit(design, block, units):
    """Die width at which the cells fill the plan's share of the free area."""
    target = setting("CORE_UTILIZATION") / 100
    cells = scan_cell_area(block, design, units)
    low, high = 1500.0, 2700.0
    for _ in range(40):
        middle = (low + high) / 2
        try:
            free = plan(design, block, units, middle)["free_area"]
        except SystemExit:
            low = middle
            continue
        if cells / free > target:
            low = middle
        else:
            high = middle
    return snap_up(high, SITE_WIDTH), cells


def main():
    tech, design = load_design()
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    if sys.argv[2] == "--fit":
        width, cells = fit(design, block, units)
        print(f"scan cell area {cells:.0f} um2: DIE_WIDTH = {width:.2f} gives {setting('CORE_UTILIZATION'):.0f}%")
        return
    layout = plan(design, block, units, setting("DIE_WIDTH"))
    cells = scan_cell_area(block, design, units)
    print(f"floorplan: die {box_words(layout['die'])}, core {box_words(layout['core'])}")
    print(f"floorplan: free area {layout['free_area'] / 1e6:.3f} mm2, scan cell area {cells / 1e6:.3f} mm2, "
          f"utilization {100 * cells / layout['free_area']:.1f}%")
    write_tcl(layout, design, sys.argv[2])


main()

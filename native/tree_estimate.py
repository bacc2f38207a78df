import argparse
import math
import re

import numpy

# STAGE MODEL
# Fitted on the first native build's routed tree at ss with the late derate (runs/native.rst):
# a clkbuf_8 stage takes 0.27 ns plus 2.4 ps a femtofarad of load, and a routed clock run carries
# 0.23 fF a micron at the scaled max rules. A leaf branch of about 850 registers took 1.9 ns from
# its gate copy's input to the latest register, and every branch is balanced to that.
STAGE_INTRINSIC = 0.27
STAGE_PER_FF = 0.0024
WIRE_FF_PER_UM = 0.23
PIN_FF = 4.3
LEAF_NS = 1.9
TAP_LOAD_FF = 4 * 4.0 + 100 * WIRE_FF_PER_UM
SPACING = 600.0

# POWER MODEL
# tt, 1.8 V, 100 MHz. A net that toggles every cycle draws C V^2 f, 0.324 mW a picofarad. The first
# build's distribution drew 5.477 mW in 166 cells and about 50 mm of wire, which leaves 10.5 uW a
# cell for the cells' own power. Its leaf trees and gate copies drew 14.08 mW.
MW_PER_PF = 0.324
MW_PER_CELL = 0.0105
LEAF_MW = 14.08

GRID = 10.0
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dl|dfb|dfr|dfs|dfx)")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAM macros, for their sizes")
    parser.add_argument("--band", type=int, default=24)
    parser.add_argument("--south", type=int, default=4)
    parser.add_argument("--north", type=int, default=2)
    parser.add_argument("--hubs", type=int, default=5)
    return parser.parse_args()


def read_layout(options):
    sizes = {}
    for path in options.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    text = open(options.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    registers, macros = [], []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        point = (float(x) / units, float(y) / units)
        if master in sizes:
            width, height = sizes[master]
            macros.append((point[0], point[1], point[0] + width, point[1] + height))
        elif REGISTER.search(master):
            registers.append(point)
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    match = re.search(r"- clk \+ NET clk .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", pins, re.S)
    pin = (float(match.group(1)) / units, die[3] - 10.0)
    return die, registers, macros, pin


class Grid:
    def __init__(self, die, macros):
        self.columns = int(die[2] / GRID) + 1
        self.rows = int(die[3] / GRID) + 1
        self.free = numpy.ones((self.columns, self.rows), bool)
        for x0, y0, x1, y1 in macros:
            self.free[int(math.ceil(x0 / GRID)):int(x1 / GRID) + 1, int(math.ceil(y0 / GRID)):int(y1 / GRID) + 1] = False
        self.free[0, :] = self.free[-1, :] = self.free[:, 0] = self.free[:, -1] = False
        self.maps = {}

    def cell(self, point):
        i, j = int(round(point[0] / GRID)), int(round(point[1] / GRID))
        if self.free[i, j]:
            return i, j
        cells = numpy.argwhere(self.free)
        nearest = numpy.argmin(numpy.abs(cells[:, 0] - i) + numpy.abs(cells[:, 1] - j))
        return tuple(cells[nearest])

    def distances(self, point):
        start = self.cell(point)
        if start not in self.maps:
            found = numpy.full(self.free.shape, -1, numpy.int32)
            found[start] = 0
            front = numpy.zeros(self.free.shape, bool)
            front[start] = True
            step = 0
            while front.any():
                step += 1
                grown = numpy.zeros_like(front)
                grown[1:, :] |= front[:-1, :]
                grown[:-1, :] |= front[1:, :]
                grown[:, 1:] |= front[:, :-1]
                grown[:, :-1] |= front[:, 1:]
                front = grown & self.free & (found < 0)
                found[front] = step
            self.maps[start] = found
        return self.maps[start]

    def length(self, a, b):
        return float(self.distances(a)[self.cell(b)]) * GRID


# REGIONS
# As the tree script cuts them: the band, the south and north rows by count at their medians, and
# each macro column's channels where the registers in order of height lie over 100 um apart.
def cut(points, parts):
    if parts <= 1:
        return [points]
    spans = [max(p[axis] for p in points) - min(p[axis] for p in points) for axis in (0, 1)]
    axis = 0 if spans[0] > spans[1] else 1
    ordered = sorted(points, key=lambda p: p[axis])
    low = parts // 2
    middle = len(ordered) * low // parts
    return cut(ordered[:middle], low) + cut(ordered[middle:], parts - low)


def regions(registers, macros, options):
    columns = []
    for box in sorted(macros):
        if columns and box[0] < columns[-1][2]:
            last = columns[-1]
            columns[-1] = (last[0], min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3]))
        else:
            columns.append(box)
    band_east = columns[0][0] - 30
    south = min(box[1] for box in columns) - 30
    north = max(box[3] for box in columns) + 30
    areas = {}
    for x, y in registers:
        if x < band_east:
            area = "band"
        elif y < south:
            area = "south"
        elif y > north:
            area = "north"
        else:
            area = "channel%d" % sum(x >= box[0] for box in columns[1:])
        areas.setdefault(area, []).append((x, y))
    found = []
    for area, points in sorted(areas.items()):
        parts = {"band": options.band, "south": options.south, "north": options.north}.get(area)
        if parts:
            groups = cut(points, parts)
        else:
            groups, group = [], []
            for point in sorted(points, key=lambda p: p[1]):
                if group and point[1] - group[-1][1] > 100:
                    groups.append(group)
                    group = []
                group.append(point)
            groups.append(group)
        for group in groups:
            found.append((sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group), len(group)))
    return found


def stage(load_ff):
    return STAGE_INTRINSIC + STAGE_PER_FF * load_ff


def run_delay(length, stages):
    return stages * stage(WIRE_FF_PER_UM * length / stages + PIN_FF)


def stages_of(length):
    return max(1, math.ceil(length / SPACING))


def fanout_delay(count):
    return stage(count * (PIN_FF + 20 * WIRE_FF_PER_UM))


# TOPOLOGY A: HUBS
# The taps are grouped around hubs by k-means on the routed distance, each hub at the free place
# with the least distance to its furthest tap, and the feed on the way from the pin.
def hub_tree(grid, taps, pin, count):
    points = [(x, y) for x, y, _ in taps]

    def group(hubs):
        members = [[] for _ in hubs]
        for point in points:
            members[min(range(len(hubs)), key=lambda h: grid.length(point, hubs[h]))].append(point)
        return members

    def minimax(members):
        worst = None
        for point in members:
            found = grid.distances(point)
            worst = found if worst is None else numpy.maximum(worst, found)
        worst = numpy.where((worst >= 0) & grid.free, worst, 1 << 30)
        i, j = numpy.unravel_index(numpy.argmin(worst), worst.shape)
        return (i * GRID, j * GRID)

    best = None
    for start in range(0, len(points), 4):
        hubs = [points[start]]
        while len(hubs) < count:
            hubs.append(max(points, key=lambda p: min(grid.length(p, h) for h in hubs)))
        for _ in range(8):
            moved = [minimax(members) if members else hub for members, hub in zip(group(hubs), hubs)]
            if moved == hubs:
                break
            hubs = moved
        members = group(hubs)
        second = max(grid.length(p, hub) for hub, group_points in zip(hubs, members) for p in group_points)
        if best is None or second < best[0]:
            best = (second, hubs, members)
    second, hubs, members = best
    pin_map = grid.distances(pin)
    total = pin_map.astype(numpy.int64)
    worst = numpy.zeros_like(total)
    for hub in hubs:
        worst = numpy.maximum(worst, grid.distances(hub))
    score = numpy.where((pin_map >= 0) & grid.free, (total + worst) * 100000 + worst, 1 << 60)
    i, j = numpy.unravel_index(numpy.argmin(score), score.shape)
    feed = (i * GRID, j * GRID)
    trunk = grid.length(pin, feed)
    first = max(grid.length(feed, hub) for hub in hubs)
    stages = [stages_of(trunk), stages_of(first), stages_of(second)]
    largest = max(len(group_points) for group_points in members)
    rows = [
        ("Root and trunk", f"{stages[0]} clkbuf_8 over {trunk:.0f} um", stage(5) + run_delay(trunk, stages[0])),
        ("Feed", f"clkbuf_8 into {len(hubs)} run buffers", fanout_delay(len(hubs))),
        ("Runs to the hubs", f"{stages[1]} clkbuf_8 over {first:.0f} um", run_delay(first, stages[1])),
        ("Hub", f"clkbuf_8 into up to {largest} run buffers", fanout_delay(largest)),
        ("Runs to the taps", f"{stages[2]} clkbuf_8 over {second:.0f} um", run_delay(second, stages[2])),
        ("Tap", "clkbuf_8 into the gate copies", stage(TAP_LOAD_FF)),
    ]
    wire = trunk + len(hubs) * first + len(points) * second
    cells = 1 + stages[0] + len(hubs) * (1 + stages[1]) + len(points) * (1 + stages[2])
    return rows, trunk + first + second, wire, cells


# TOPOLOGY B: BAND SPINE AND RIBS
# A spine along the band's east edge, fed at the height that makes the longest way from the feed
# shortest, with one rib a tap. Every tap is reached over the same length, so that a rib takes
# what its tap's way along the spine leaves of the longest.
def spine_tree(grid, taps, pin, band_east):
    points = [(x, y) for x, y, _ in taps]
    best = None
    for y in numpy.arange(200.0, 3000.0, 20.0):
        feed = (band_east, y)
        longest = max(grid.length(feed, p) for p in points)
        if best is None or longest < best[0]:
            best = (longest, feed)
    longest, feed = best
    north = max(0.0, max(p[1] for p in points) - feed[1])
    south = max(0.0, feed[1] - min(p[1] for p in points))
    trunk = grid.length(pin, feed)
    ribs = [longest - min(abs(p[1] - feed[1]), north if p[1] > feed[1] else south) for p in points]
    spine_stages = stages_of(max(north, south))
    rib_stages = stages_of(max(ribs))
    rows = [
        ("Root and trunk", f"{stages_of(trunk)} clkbuf_8 over {trunk:.0f} um", stage(5) + run_delay(trunk, stages_of(trunk))),
        ("Feed", "clkbuf_8 into 2 spine buffers", fanout_delay(2)),
        ("Spine and ribs", f"{spine_stages + rib_stages} clkbuf_8 over {longest:.0f} um", run_delay(longest, spine_stages + rib_stages)),
        ("Tap", "clkbuf_8 into the gate copies", stage(TAP_LOAD_FF)),
    ]
    wire = trunk + north + south + sum(ribs)
    cells = 1 + stages_of(trunk) + stages_of(north) + stages_of(south) + sum(1 + stages_of(rib) for rib in ribs)
    return rows, trunk + longest, wire, cells


def report(name, rows, path, wire, cells):
    print(f"{name}")
    print(f"{'Level':<18}  {'Cells and load':<40}  {'Stage (ns)':>10}  {'Arrival (ns)':>12}")
    arrival = 0.0
    for level, cells_text, delay in rows:
        arrival += delay
        print(f"{level:<18}  {cells_text:<40}  {delay:>10.3f}  {arrival:>12.3f}")
    arrival += LEAF_NS
    print(f"{'Gate copy, leaves':<18}  {'copy and leaf tree of 850 registers':<40}  {LEAF_NS:>10.3f}  {arrival:>12.3f}")
    power = MW_PER_CELL * cells + MW_PER_PF * wire * WIRE_FF_PER_UM / 1000
    print(f"way from the pin {path:.0f} um; distribution {wire / 1000:.1f} mm of wire and {cells} cells, "
          f"{power:.2f} mW at tt; clock with leaves {power + LEAF_MW:.2f} mW")
    print()


def main():
    options = arguments()
    die, registers, macros, pin = read_layout(options)
    grid = Grid(die, macros)
    taps = regions(registers, macros, options)
    print(f"{len(registers)} registers in {len(taps)} regions; clk pin at ({pin[0]:.0f}, {pin[1]:.0f}) um")
    print()
    report(f"A: {options.hubs} hubs", *hub_tree(grid, taps, pin, options.hubs))
    band_east = min(box[0] for box in macros) - 30
    report("B: band spine with ribs", *spine_tree(grid, taps, pin, band_east))


main()

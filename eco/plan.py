import argparse
import json
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from openroad_session import Session, ToolError  # noqa: E402

KIT = "sky130_fd_sc_hd__"
TILE = 300.0

# Drive-12 stand-ins of the banned data cells, of the same function
DATA_STAND_IN = {
    "buf_16": "buf_12",
    "clkbuf_16": "buf_12",
    "bufbuf_16": "buf_12",
    "bufinv_16": "inv_12",
    "inv_16": "inv_12",
    "clkinv_16": "inv_12",
}
CLOCK_STAND_IN = {"clkbuf_16": "clkbuf_8", "clkinv_16": "clkinv_8"}
DELAY = re.compile(r"^(dlygate|dlymetal)")
CLOCK_CELL = re.compile(r"^(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp)_")

# A drive-12 cell takes a banned cell's whole load only up to this share of its own limit, so that
# the 12% capacitance margin of the frozen run still holds after the swap.
LOAD_SHARE = 0.88


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--banned", required=True, help="file of banned cell names")
    parser.add_argument("--rules", required=True, help="scaled extraction rules of the slow corner")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--table", required=True, help="CSV of every banned instance and what replaced it")
    parser.add_argument("--prefix", default="eco", help="start of the names of added cells and nets")
    parser.add_argument("--arrivals", metavar="JSON", help="write the clock arrival at every sink, and nothing else")
    parser.add_argument("--balance", metavar="JSON",
                        help="pad the branches of the tree that the ECO left faster than the rest, against these arrivals")
    parser.add_argument("--clock-slew", action="store_true",
                        help="mend clock nets over the slew aims of a layout whose banned cells are already replaced")
    return parser.parse_args()


# LIBERTY

def output_limits(liberty, cells):
    text = open(liberty).read()
    limits = {}
    for cell in cells:
        start = text.find(f'cell ("{KIT}{cell}")')
        if start < 0:
            raise ToolError(f"{cell} is not in {liberty}")
        end = text.find("\n    cell (", start + 10)
        block = text[start:end if end > 0 else len(text)]
        values = [float(v) for v in re.findall(r"max_capacitance\s*:\s*([\d.]+)", block)]
        if not values:
            raise ToolError(f"no max_capacitance for {cell}")
        limits[cell] = min(values)
    return limits


# LAYOUT

def short(master):
    return master.getName().removeprefix(KIT)


def clock_network(block):
    driven = set()
    ports = [net for net in (block.findNet(name) for name in ("clk", "pclk")) if net is not None]
    if len(ports) != 2:
        raise ToolError("clock port nets clk and pclk not found")
    pending = list(ports)
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if not CLOCK_CELL.match(short(inst.getMaster())) or iterm.getMTerm().getName() not in ("A", "CLK"):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    driven.add(inst.getName())
                    pending.append(output.getNet())
    return driven


def pins(inst):
    inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
    outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
    return inputs, outputs


def location(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def split_by_place(loads):
    # The loads are cut at the median of their longer spread, so each half lies on one side.
    points = [(location(iterm), iterm) for iterm in loads]
    xs = [p[0][0] for p in points]
    ys = [p[0][1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points.sort(key=lambda p: (p[0][axis], p[0][1 - axis], p[1].getInst().getName()))
    half = len(points) // 2
    return [p[1] for p in points[:half]], [p[1] for p in points[half:]]


def spread_out(driver, loads):
    # Loads lie apart from one another when they span more than their distance from the driver:
    # the branches of an H-tree, which a split serves. Loads together far away form a trunk, which
    # takes a repeater.
    points = [location(i) for i in loads]
    center = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    reach = abs(center[0] - driver[0]) + abs(center[1] - driver[1])
    span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
    return len(points) > 1 and span >= reach


def tile_of(block, inst):
    units = block.getDbUnitsPerMicron()
    x, y = inst.getLocation()
    return f"{int(x / units // TILE)},{int(y / units // TILE)}"


def net_loads(session, nets):
    # Total capacitance of each net at the slow corner with the scaled rules, pins included
    loads = {}
    for net in nets:
        text = session.capture(f"report_net -digits 5 {{{net}}}")
        found = re.search(r"Total capacitance:\s*([\d.]+)(?:-[\d.]+)?", text)
        if not found:
            raise ToolError(f"no capacitance for net {net}")
        loads[net] = float(found.group(1))
    return loads


# EDITS

def tcl_name(name):
    return "{" + name + "}"


class Edits:
    def __init__(self, prefix):
        self.prefix = prefix
        self.lines = []
        self.rerouted = set()
        self.count = 0

    def add(self, line):
        self.lines.append(line)

    def swap(self, inst, cell):
        self.add(f"eco_swap {tcl_name(inst.getName())} {KIT}{cell}")
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                self.rerouted.add(iterm.getNet().getName())

    def split(self, inst, cell, moved, tag):
        # A sibling of the same kind, fed from the same net, takes the second half of the loads
        self.count += 1
        name = f"{self.prefix}_{tag}_{self.count}"
        inputs, outputs = pins(inst)
        self.swap(inst, cell)
        pin_names = " ".join(tcl_name(f"{i.getInst().getName()}/{i.getMTerm().getName()}") for i in moved)
        self.add(f"eco_split {tcl_name(inst.getName())} {KIT}{cell} {name} {{{pin_names}}}")
        self.rerouted.add(inputs[0].getNet().getName())
        self.rerouted.add(outputs[0].getNet().getName())
        self.rerouted.add(f"{name}_net")
        return name

    def repeat(self, net, cell, point, tag):
        # One buffer of the tree's kind, half-way along the wire, takes over every load of the net
        self.count += 1
        name = f"{self.prefix}_{tag}_{self.count}"
        self.add(f"eco_repeat {tcl_name(net.getName())} {KIT}{cell} {name} {{{point[0]:.3f} {point[1]:.3f}}}")
        self.rerouted.add(net.getName())
        self.rerouted.add(f"{name}_net")
        return name

    def pad(self, iterm, cell, count, tag):
        # A chain of small clock buffers in front of one tree cell delays its whole branch
        self.count += 1
        name = f"{self.prefix}_{tag}_{self.count}"
        pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        self.add(f"eco_pad {tcl_name(pin)} {KIT}{cell} {count} {name}")
        self.rerouted.add(iterm.getNet().getName())
        self.rerouted.update(f"{name}_{index}_net" for index in range(count))
        return name

    def move(self, iterm, net):
        pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        self.add(f"eco_move {tcl_name(pin)} {tcl_name(net.getName())}")
        self.rerouted.add(iterm.getNet().getName())
        self.rerouted.add(net.getName())

    def remove(self, inst):
        inputs, outputs = pins(inst)
        self.add(f"eco_remove {tcl_name(inst.getName())}")
        self.rerouted.add(inputs[0].getNet().getName())
        self.rerouted.discard(outputs[0].getNet().getName())


# CLOCK SLEW
# At the slow corner with the scaled rules, register and macro clock pins aim at 0.24 ns, which
# keeps them under sign-off's 150 ps at the typical corner (the frozen tree read 139 ps there for
# 0.238 ns here), and every other pin of the tree at 0.45 ns, inside the 0.5 ns limit.
SINK_SLEW = 0.24
TREE_SLEW = 0.45
FEW_LOADS = 4


def free_point(block, start, end):
    # The point nearest the middle of the wire, within its middle half, that lies on a row clear of
    # the macros, so that the legalizer does not carry the repeater back to one end. Where a macro
    # covers the middle of the wire, the repeater stands beside it, level with the middle.
    units = block.getDbUnitsPerMicron()
    rows = [row.getBBox() for row in block.getRows()]
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def legal(x, y):
        return (any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in rows)
                and not any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in macros))

    for step in sorted(range(25, 80, 5), key=lambda s: (abs(s - 50), s)):
        x = start[0] + (end[0] - start[0]) * step / 100
        y = start[1] + (end[1] - start[1]) * step / 100
        if legal(x, y):
            return (x, y)

    # The route goes round the macro, so the repeater looks across the wire, not along it.
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    across = (0, 1) if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else (1, 0)
    for offset in range(5, 1000, 5):
        for sign in (1, -1):
            x = middle[0] + sign * offset * units * across[0]
            y = middle[1] + sign * offset * units * across[1]
            if legal(x, y):
                return (x, y)
    raise ToolError(f"no legal place for a repeater near {middle[0] / units:.0f}, {middle[1] / units:.0f}")


def pin_slews(session, names):
    slews = {}
    pattern = re.compile(r" \^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)$")
    for start in range(0, len(names), 500):
        chunk = names[start:start + 500]
        text = session.capture("\n".join(f"puts \"pin {start + index}\"\nreport_slews -digits 4 [get_pins {{{name}}}]"
                                         for index, name in enumerate(chunk)))
        index = None
        for line in text.splitlines():
            if line.startswith("pin "):
                index = int(line.split()[1])
            elif index is not None and (found := pattern.search(line)):
                slews[names[index]] = max(float(v) for v in found.groups())
                index = None
    missing = [name for name in names if name not in slews]
    if missing:
        raise ToolError(f"no slew for {len(missing)} pins, first {missing[0]}")
    return slews


def mend_clock_slew(session, block, options):
    clock = clock_network(block)
    nets = []
    for name in sorted(clock):
        inst = block.findInst(name)
        outputs = pins(inst)[1]
        if outputs:
            nets.append((inst, outputs[0].getNet()))
    loads = {}
    for inst, net in nets:
        loads[net.getName()] = [i for i in net.getITerms() if not i.isOutputSignal()]
    names = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for net in loads.values() for i in net]
    slews = pin_slews(session, names)

    edits = Edits(options.prefix)
    rows = []
    for inst, net in nets:
        sinks = loads[net.getName()]
        if not sinks:
            continue
        at_registers = any(i.getInst().getName() not in clock for i in sinks)
        aim = SINK_SLEW if at_registers else TREE_SLEW
        worst = max(slews[f"{i.getInst().getName()}/{i.getMTerm().getName()}"] for i in sinks)
        if worst <= aim:
            continue
        kind = short(inst.getMaster())
        if len(sinks) > FEW_LOADS or spread_out(location(pins(inst)[1][0]), sinks):
            cell = kind if not kind.startswith("sdlclkp") else None
            if cell is None:
                raise ToolError(f"clock gate {inst.getName()} drives {worst:.3f} ns; gates are not copied here")
            first, second = split_by_place(sinks)
            added = edits.split(inst, cell, second, "clock_slew")
            action = f"split into {len(first)} and {len(second)} sinks"
        else:
            driver = location(pins(inst)[1][0])
            xs = [location(i)[0] for i in sinks]
            ys = [location(i)[1] for i in sinks]
            units = block.getDbUnitsPerMicron()
            point = free_point(block, driver, (sum(xs) / len(xs), sum(ys) / len(ys)))
            point = (point[0] / units, point[1] / units)
            added = edits.repeat(net, "clkbuf_8", point, "clock_repeat")
            action = f"repeater at ({point[0]:.0f}, {point[1]:.0f})"
        rows.append({"instance": inst.getName(), "kind": kind, "net": net.getName(), "sinks": len(sinks),
                     "slew_ns": f"{worst:.3f}", "aim_ns": f"{aim:.2f}", "action": action, "added": added})
    return edits, rows


# BRANCH BALANCE
# The kit's weaker clock buffers need more stages on long wires, so the branches of the tree slow
# down by different amounts. The port budgets and the paths between branches were closed on the
# frozen tree's relative arrivals, so each branch that now comes early is padded, at the highest
# tree cell whose whole subtree allows it, back to the common shift of the tree.
PAD_CELL = "clkbuf_2"
PAD_DELAY = 0.18       # ns a clkbuf_2 adds at ss with the next cell's input as its load
PAD_LEAST = 0.12       # ns below which a branch is left as it is
SHIFT_PERCENTILE = 0.9
PORT_SHIFT = 0.15      # ns a port register may stand beyond the target before it moves


def gate_of(block, parent, cell):
    # The nearest clock gate at or above a tree cell, or the clock's port
    while cell in parent:
        if re.match(r"^(sdlclkp|dlclkp)_", short(block.findInst(cell).getMaster())):
            return cell
        cell = parent[cell][0]
    return cell


def pin_iterm(block, name):
    inst, pin = name.rsplit("/", 1)
    return block.findInst(inst).findITerm(pin)




def clock_tree(block):
    # Tree cells with their parent, and the sinks (register and macro clock pins) under each
    parent = {}
    sinks = {}
    for port in ("clk", "pclk"):
        net = block.findNet(port)
        pending = [(net, port)]
        while pending:
            net, above = pending.pop()
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                outputs = [o for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
                if CLOCK_CELL.match(short(inst.getMaster())) and iterm.getMTerm().getName() in ("A", "CLK") and outputs:
                    parent[inst.getName()] = (above, iterm)
                    pending.append((outputs[0].getNet(), inst.getName()))
                elif inst.getMaster().getName().find("diode") < 0:
                    sinks[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = above
    return parent, sinks


# Ports that set no budget: the clocks, the resets (timed by a maximum delay) and the test controls,
# which case analysis holds in both modes
UNBUDGETED = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"}
CLOCK_PIN = {"CLK", "GATE", "GATE_N", "clk0", "clk1"}


def port_registers(block):
    # Clock pins of the registers that capture an input port or launch an output port through
    # logic alone: the registers whose clock arrival the port budgets compare with the mean
    found = set()

    def clock_pin(inst):
        return next((i for i in inst.getITerms() if i.getMTerm().getName() in CLOCK_PIN), None)

    seen = set()
    pending = [b.getNet() for b in block.getBTerms()
               if b.getIoType() == "INPUT" and b.getName() not in UNBUDGETED and b.getNet() is not None]
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = clock_pin(inst)
            if pin is not None:
                found.add(f"{inst.getName()}/{pin.getMTerm().getName()}")
            else:
                pending.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None)
    seen = set()
    pending = [b.getNet() for b in block.getBTerms()
               if b.getIoType() == "OUTPUT" and b.getName() not in UNBUDGETED and b.getNet() is not None]
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = clock_pin(inst)
            if pin is not None:
                found.add(f"{inst.getName()}/{pin.getMTerm().getName()}")
            else:
                pending.extend(i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None)
    return found


def sink_arrivals(session, names):
    arrivals = {}
    pattern = re.compile(r"^\((?:clk|pclk) \^\) r (\S+):(\S+) f (\S+):(\S+)$")
    for start in range(0, len(names), 500):
        chunk = names[start:start + 500]
        text = session.capture("\n".join(f"puts \"pin {start + index}\"\nreport_arrival -digits 4 [get_pins {{{name}}}]"
                                         for index, name in enumerate(chunk)))
        index = None
        for line in text.splitlines():
            if line.startswith("pin "):
                index = int(line.split()[1])
            elif index is not None and (found := pattern.match(line.strip())):
                late = found.group(2) if found.group(2) != "---" else found.group(4)
                if late != "---":
                    arrivals[names[index]] = float(late)
                index = None
    missing = [name for name in names if name not in arrivals]
    if missing:
        raise ToolError(f"no clock arrival for {len(missing)} sinks, first {missing[0]}")
    return arrivals


def balance_branches(session, block, frozen, options):
    with open(frozen) as source:
        before = json.load(source)
    parent, sinks = clock_tree(block)
    after = sink_arrivals(session, sorted(sinks))
    common = sorted(set(before) & set(after))
    if len(common) < 0.99 * len(after):
        raise ToolError(f"only {len(common)} of {len(after)} clock sinks are in both layouts")

    def root_of(name):
        above = sinks.get(name)
        while above in parent:
            above = parent[above][0]
        return above

    shift = {name: after[name] - before[name] for name in common}
    ports = port_registers(block)
    edits = Edits(options.prefix)
    rows = []
    for clock in ("clk", "pclk"):
        names = sorted(n for n in common if root_of(n) == clock)
        values = sorted(shift[n] for n in names)
        target = values[int(SHIFT_PERCENTILE * (len(values) - 1))]
        at_ports = [shift[n] for n in names if n in ports]

        # A port register far beyond the target would stand later against the mean arrival, from
        # which its budget counts, than on the frozen tree. Its clock pin moves up one level, to the
        # net that feeds its leaf buffer, which stands next to it. A leaf that is a clock gate keeps
        # its registers, so that each register keeps its enable.
        moved = set()
        for name in sorted(n for n in names if n in ports and shift[n] > target + PORT_SHIFT):
            leaf = sinks[name]
            if leaf not in parent or gate_of(block, parent, leaf) == leaf:
                continue
            net = parent[leaf][1].getNet()
            edits.move(pin_iterm(block, name), net)
            moved.add(name)
            rows.append({"clock": clock, "cell": name, "sinks": 1, "shift_ns": f"{shift[name]:.3f}",
                         "target_ns": f"{target:.3f}", "pad_ns": "", "buffers": 0,
                         "added": f"moved from {leaf} to {net.getName()}"})
        names = [n for n in names if n not in moved]
        below = collections.defaultdict(list)
        for name in names:
            above = sinks[name]
            while above != clock:
                below[above].append(shift[name])
                above = parent[above][0]
        children = collections.defaultdict(list)
        for cell, (above, _) in parent.items():
            if cell in below:
                children[above].append(cell)
        pending = [(cell, 0.0) for cell in children[clock]]
        while pending:
            cell, padded = pending.pop()
            room = target - max(below[cell]) - padded
            if room >= PAD_LEAST:
                count = max(1, round(room / PAD_DELAY))
                added = edits.pad(parent[cell][1], PAD_CELL, count, "pad")
                padded += count * PAD_DELAY
                rows.append({"clock": clock, "cell": cell, "sinks": len(below[cell]),
                             "shift_ns": f"{max(below[cell]):.3f}", "target_ns": f"{target:.3f}",
                             "pad_ns": f"{count * PAD_DELAY:.2f}", "buffers": count, "added": added})
            pending.extend((child, padded) for child in children[cell])
        print(f"{clock}: {len(values)} sinks, {len(at_ports)} of them at port registers, shift {values[0]:.3f} "
              f"to {values[-1]:.3f} ns, median {values[len(values) // 2]:.3f}, at port registers up to "
              f"{max(at_ports, default=0):.3f}, target {target:.3f}, {len(moved)} port registers moved")
    return edits, rows


def write_outputs(options, edits, rows):
    with open(options.edits, "w") as out:
        out.write("# Generated by eco/plan.py from " + options.def_file + "\n")
        out.write("\n".join(edits.lines) + "\n")
        out.write("set eco_rerouted {" + " ".join(tcl_name(n) for n in sorted(edits.rerouted)) + "}\n")
    with open(options.table, "w", newline="") as out:
        if rows:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)


# BANNED INSTANCES

def replace_banned(session, block, banned, prefix):
    limits = output_limits(os.environ["LIB_SLOW"], sorted(set(DATA_STAND_IN.values()) | set(CLOCK_STAND_IN.values())))
    clock = clock_network(block)
    targets = sorted((inst for inst in block.getInsts() if short(inst.getMaster()) in banned), key=lambda i: i.getName())
    data_nets = [pins(inst)[1][0].getNet().getName() for inst in targets
                 if inst.getName() not in clock and not DELAY.match(short(inst.getMaster())) and pins(inst)[1]]
    loads = net_loads(session, data_nets)

    edits = Edits(prefix)
    rows = []
    for inst in targets:
        kind = short(inst.getMaster())
        inputs, outputs = pins(inst)
        if len(inputs) != 1 or len(outputs) != 1:
            raise ToolError(f"{inst.getName()} ({kind}) has {len(inputs)} inputs and {len(outputs)} outputs")
        sinks = [i for i in outputs[0].getNet().getITerms() if not i.isOutputSignal()]
        ports = list(outputs[0].getNet().getBTerms())
        role = "clock tree" if inst.getName() in clock else "delay" if DELAY.match(kind) else "data"
        if role == "delay":
            edits.remove(inst)
            action, replacement = "removed", ""
        elif role == "clock tree":
            cell = CLOCK_STAND_IN.get(kind)
            if cell is None:
                raise ToolError(f"no clock stand-in for {kind} ({inst.getName()})")
            # A buffer whose few loads lie together stands on a trunk, where halving the loads saves
            # no wire: it is swapped, and the clock-slew pass adds a repeater where the wire needs one.
            if not ports and (len(sinks) > FEW_LOADS or spread_out(location(outputs[0]), sinks)):
                first, second = split_by_place(sinks)
                sibling = edits.split(inst, cell, second, "clock")
                action, replacement = "split", f"{cell} x2 ({len(first)} and {len(second)} sinks, {sibling})"
            else:
                edits.swap(inst, cell)
                action, replacement = "swapped", cell
        else:
            cell = DATA_STAND_IN.get(kind)
            if cell is None:
                raise ToolError(f"no stand-in for {kind} ({inst.getName()})")
            load = loads[outputs[0].getNet().getName()]
            if load <= LOAD_SHARE * limits[cell] or len(sinks) < 2 or ports:
                edits.swap(inst, cell)
                action, replacement = "swapped", f"{cell} ({load * 1000:.0f} fF)"
            else:
                first, second = split_by_place(sinks)
                sibling = edits.split(inst, cell, second, "split")
                action, replacement = "split", f"{cell} x2 ({load * 1000:.0f} fF, {sibling})"
        rows.append({"instance": inst.getName(), "kind": kind, "role": role, "tile": tile_of(block, inst),
                     "sinks": len(sinks) + len(ports), "action": action, "replacement": replacement})
    return edits, rows


def main():
    options = arguments()
    session = Session()
    session.read_layout(options.def_file, [os.environ["LIB_SLOW"], *os.environ["SRAM_FLOW_LIBS"].split()])
    session.run(f"read_sdc {os.environ['SDC_FUNC']}")
    session.run("set_propagated_clock [all_clocks]")
    spef = os.path.join(os.path.dirname(options.edits), os.path.basename(options.edits).replace(".tcl", "_slow.spef"))
    session.extract(options.rules, spef)
    session.run(f"read_spef {spef}")
    block = session.design.getBlock()

    if options.arrivals:
        _, sinks = clock_tree(block)
        with open(options.arrivals, "w") as out:
            json.dump(sink_arrivals(session, sorted(sinks)), out, indent=0, sort_keys=True)
        print(f"clock arrivals of {len(sinks)} sinks written to {options.arrivals}")
        return

    if options.balance:
        edits, rows = balance_branches(session, block, options.balance, options)
        write_outputs(options, edits, rows)
        print(f"{len(rows)} branches padded with {sum(r['buffers'] for r in rows)} buffers")
        return

    if options.clock_slew:
        edits, rows = mend_clock_slew(session, block, options)
        write_outputs(options, edits, rows)
        for row in rows:
            print(f"{row['net']:40s} {row['sinks']:3d} sinks {row['slew_ns']} ns over {row['aim_ns']}: {row['action']}")
        print(f"{len(rows)} clock nets over their slew aim, {edits.count} buffers added")
        return

    banned = {line.strip().removeprefix(KIT) for line in open(options.banned) if line.strip()}
    if not banned:
        raise ToolError(f"no banned cells in {options.banned}")
    edits, rows = replace_banned(session, block, banned, options.prefix)
    write_outputs(options, edits, rows)
    summary = collections.Counter((row["role"], row["kind"], row["action"]) for row in rows)
    for (role, kind, action), count in sorted(summary.items()):
        print(f"{role:10s} {kind:18s} {action:8s} {count}")
    print(f"{len(rows)} banned instances, {edits.count} siblings added, {len(edits.rerouted)} nets to route again")


if __name__ == "__main__":
    try:
        main()
    except ToolError as error:
        print(f"FAIL {error}")
        sys.exit(1)

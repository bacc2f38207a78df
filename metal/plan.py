import argparse
import collections
import csv
import math
import os
import re
import sys

import odb

CELL = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"__(buf|clkbuf)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")

# THE CHANGE, GATE BY GATE
# EVENTS bit 8 (FRAME_START) and IRQ_EN bit 8 as the RTL with CMP_FRAME_EVENT gives them. Each gate
# names its spare kind and where each input comes from: another new gate, a new register, or an
# existing net that the tracer below finds from named registers.
GATES = [
    # register outputs, buffered for their loads in other islands
    ("frame_start", "buf_4", {"A": "frame_start_q"}),
    ("irq_enable", "buf_4", {"A": "irq_enable_q"}),

    # frame start: a pixel taken with pix_sof while DISP_EN is set
    ("start_pair", "and2_2", {"A": "pixel_valid", "B": "pixel_sof"}),
    ("start_n", "nand2_2", {"A": "start_pair", "B": "disp_en"}),

    # FRAME_START: kept unless a write of 1 clears it, and set by the start, which wins
    ("wdata8_n", "inv_2", {"A": "wdata8"}),
    ("keep_n", "o21ai_2", {"A1": "events_clear_n", "A2": "wdata8_n", "B1": "frame_start"}),
    ("frame_start_d", "nand2_2", {"A": "keep_n", "B": "start_n"}),

    # IRQ_EN bit 8
    ("irq_enable_d", "mux2_2", {"A0": "irq_enable", "A1": "wdata8", "S": "irq_en_write"}),

    # irq: the old OR of the events and enables, and FRAME_START with its enable
    ("irq_old_n", "inv_2", {"A": "irq_d_old"}),
    ("irq_new_n", "nand2_2", {"A": "frame_start", "B": "irq_enable"}),
    ("irq_d", "nand2_2", {"A": "irq_old_n", "B": "irq_new_n"}),

    # read data bit 8 at addresses 0x008 and 0x00C, unless a grid word is being returned
    ("zero_11_10", "nor2_2", {"A": "addr11", "B": "addr10"}),
    ("zero_9_8", "nor2_2", {"A": "addr9", "B": "addr8"}),
    ("zero_7_6", "nor2_2", {"A": "addr7", "B": "addr6"}),
    ("zero_5_4", "nor2_2", {"A": "addr5", "B": "addr4"}),
    ("upper_n", "nand2_2", {"A": "zero_11_10", "B": "zero_9_8"}),
    ("lower_n", "nand2_2", {"A": "zero_7_6", "B": "zero_5_4"}),
    ("page_nonzero", "or2_2", {"A": "upper_n", "B": "lower_n"}),
    ("page_zero", "inv_2", {"A": "page_nonzero"}),
    ("bit8_select", "mux2_2", {"A0": "frame_start", "A1": "irq_enable", "S": "addr2"}),
    ("bit8_live", "and2_2", {"A": "bit8_select", "B": "grid_wait3_n"}),
    ("bit8_event", "and2_2", {"A": "bit8_live", "B": "addr3"}),
    ("bit8_n", "nand2_2", {"A": "page_zero", "B": "bit8_event"}),
    ("rdata8_old_n", "inv_2", {"A": "rdata8_d_old"}),
    ("rdata8_d", "nand2_2", {"A": "rdata8_old_n", "B": "bit8_n"}),
]

# The two new registers, on spare scan flops already in the chains.
REGISTERS = {"frame_start_q": "frame_start_d", "irq_enable_q": "irq_enable_d"}

# Existing pins that the change takes over, and the new net that drives each from now on.
MOVED = {("u_regs.irq_q", "D"): "irq_d", ("u_regs.rdata_q[8]", "D"): "rdata8_d"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reach", required=True, help="spare/reach.py report")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--layer", default="met3", help="reach column, the shorter of met2 and met3")
    return parser.parse_args()


class PlanError(Exception):
    pass


# LAYOUT

def load(def_file):
    db = odb.dbDatabase.create()
    for lef in [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_FLOW_LEFS"].split()]:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db, db.getChip().getBlock()


def point_of(inst, units):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def register(block, name):
    """The register of an RTL name; synthesis appends the flop kind after a $."""
    for inst in block.getInsts():
        plain = inst.getName().replace("\\", "")
        if plain == name or plain.startswith(name + "$"):
            return inst
    raise PlanError(f"no register {name}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def copies(net):
    """The net and its copies through buffers and inverters, each with its inversion parity."""
    found, frontier = {}, [(net, 0)]
    while frontier:
        current, parity = frontier.pop()
        if current.getName() in found:
            continue
        found[current.getName()] = (current, parity)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            inverting = bool(INVERTER.search(master))
            if inverting or BUFFER.search(master):
                output = iterm.getInst().findITerm("Y" if inverting else "X")
                if output.getNet() is not None:
                    frontier.append((output.getNet(), parity ^ inverting))
    return list(found.values())


# TRACING OF EXISTING NETS

def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise PlanError(f"{inst.getName()}/{pin} is not connected")
    return iterm.getNet()


def reaches(net, target, limit=6):
    """Whether a net comes from the target net through buffers and inverters alone."""
    for _ in range(limit):
        if net.getName() == target.getName():
            return True
        source = driver(net)
        if source is None or not (BUFFER.search(source.getInst().getMaster().getName())
                                  or INVERTER.search(source.getInst().getMaster().getName())):
            return False
        net = input_net(source.getInst(), "A")
    return False


def trace(block):
    signals = {}

    def even(name, net):
        signals[name] = [copy for copy, parity in copies(net) if parity == 0]

    def odd(name, net):
        signals[name] = [copy for copy, parity in copies(net) if parity == 1]
        if not signals[name]:
            raise PlanError(f"no inverted copy of {net.getName()} for {name}")

    even("pixel_valid", register(block, "pixel_valid").findITerm("Q").getNet())
    even("pixel_sof", register(block, "pixel_sof").findITerm("Q").getNet())
    even("disp_en", register(block, "u_regs.disp_en_q").findITerm("Q").getNet())
    wdata8 = register(block, "u_apb_bridge.bus_wdata_q[8]").findITerm("Q").getNet()
    even("wdata8", wdata8)
    for bit in range(2, 12):
        even(f"addr{bit}", register(block, f"u_apb_bridge.bus_addr_q[{bit}]").findITerm("Q").getNet())
    odd("grid_wait3_n", register(block, "u_regs.grid_wait_q[3]").findITerm("Q").getNet())

    # IRQ_EN loads bits 7:0 through an o22a, (S | Q) & (D | !S), whose S is the write strobe.
    enable = register(block, "u_regs.irq_en_q[0]")
    mux = driver(input_net(enable, "D"))
    if mux is None or "__o22a_" not in mux.getInst().getMaster().getName():
        raise PlanError(f"IRQ_EN bit 0 is not loaded through an o22a ({mux.getInst().getMaster().getName()})")
    if input_net(mux.getInst(), "A2").getName() != enable.findITerm("Q").getNet().getName():
        raise PlanError("IRQ_EN bit 0's o22a does not hold its own value on A2")
    signals["irq_en_write"] = [input_net(mux.getInst(), "A1")]

    # EVENTS bit 0 is kept through an o21ai, !((keep | !data) & Q), whose other OR input is the
    # clearing strobe's complement.
    event = register(block, "u_regs.events_q[0]")
    final = driver(input_net(event, "D")).getInst()
    keep = None
    for pin in ("A", "B"):
        source = driver(input_net(final, pin))
        if source is not None and "__o21ai_" in source.getInst().getMaster().getName() and \
                input_net(source.getInst(), "B1").getName() == event.findITerm("Q").getNet().getName():
            keep = source.getInst()
    if keep is None:
        raise PlanError("EVENTS bit 0 has no o21ai holding its own value")
    wdata0 = register(block, "u_apb_bridge.bus_wdata_q[0]").findITerm("Q").getNet()
    strobe = [input_net(keep, pin) for pin in ("A1", "A2") if not reaches(input_net(keep, pin), wdata0)]
    if len(strobe) != 1:
        raise PlanError(f"EVENTS bit 0's o21ai has {len(strobe)} inputs that are not write data")
    signals["events_clear_n"] = strobe

    for (name, pin), _ in MOVED.items():
        signals[{"u_regs.irq_q": "irq_d_old", "u_regs.rdata_q[8]": "rdata8_d_old"}[name]] = \
            [input_net(register(block, name), pin)]
    return signals


def pins_of(net, units):
    points = [point_of(iterm.getInst(), units) for iterm in net.getITerms()]
    return points or [(0.0, 0.0)]


def nearest_copy(candidates, point, units):
    return min(((min(math.dist(point, p) for p in pins_of(net, units)), net) for net in candidates),
               key=lambda item: item[0])


# SPARES

def free_spares(block, units):
    """Spare gates and flops whose every input is still on a tie net, by island and kind."""
    spares = collections.defaultdict(list)
    for inst in block.getInsts():
        match = re.match(r"^(spare_\d+)_", inst.getName())
        if not match:
            continue
        kind = inst.getMaster().getName()[len(CELL):]
        tied = [iterm.getNet().getName() for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getNet() is not None and
                iterm.getMTerm().getName() not in ("CLK", "SCD", "SCE")]
        if kind in ("conb_1",) or any("_tie" not in name for name in tied):
            continue
        spares[kind].append((match.group(1), inst, point_of(inst, units)))
    return spares


def half_perimeter(points):
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def clocks_register_file(inst):
    net = inst.findITerm("CLK").getNet()
    return net is not None and any(iterm.getInst().getName().startswith("u_regs.") and iterm.getMTerm().getName() == "CLK"
                                   for iterm in net.getITerms())


def read_reach(path, layer):
    """Wire reach at 0.45 ns of slew on one layer, by kind, from the table of spare/reach.py."""
    reach = {}
    column = {"met2": 3, "met3": 5}[layer]
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 8 and re.fullmatch(r"\w+_\d+", words[0]) and re.fullmatch(r"\d+", words[column]):
                reach[words[0]] = float(words[column])
    if "nand2_2" not in reach:
        raise PlanError(f"no reach table in {path}")
    return reach


def main():
    options = arguments()
    db, block = load(options.def_file)
    units = block.getDbUnitsPerMicron()
    reach = read_reach(options.reach, options.layer)
    signals = trace(block)
    spares = free_spares(block, units)

    # fixed ends: each existing signal at its registers, each moved pin at its register
    fixed = {name: [point_of(driver(nets[0]).getInst(), units)] for name, nets in signals.items()}
    loads = collections.defaultdict(list)
    for (name, pin), net in MOVED.items():
        loads[net].append(point_of(register(block, name), units))
    for gate, kind, inputs in GATES:
        for pin, source in inputs.items():
            loads[source].append(gate)

    # registers: two flops of one island, on the register file's leaves, nearest EVENTS bit 0
    events = point_of(register(block, "u_regs.events_q[0]"), units)
    by_island = collections.defaultdict(list)
    for spare in spares["sdfrtp_1"]:
        if clocks_register_file(spare[1]):
            by_island[spare[0]].append(spare)
    islands = [flops for flops in by_island.values() if len(flops) >= len(REGISTERS)]
    if not islands:
        raise PlanError("no island with two free spare flops on the register file's leaves")
    flops = min(islands, key=lambda flops: math.dist(flops[0][2], events))
    chosen = {}
    for name, spare in zip(REGISTERS, flops):
        chosen[name] = spare
        spares["sdfrtp_1"].remove(spare)
    for name, gate in REGISTERS.items():
        loads[gate].append(chosen[name][2])

    # gates from the loads back: each on the free spare of its kind that keeps its output wire within
    # the kind's reach and its inputs shortest
    kinds = {gate: kind for gate, kind, _ in GATES}
    placed = dict(chosen)

    def input_points(inputs):
        points = []
        for source in inputs.values():
            if source in placed:
                points.append(placed[source][2])
            elif source in fixed:
                points.extend(fixed[source])
        return points

    pending = [gate for gate, _, _ in GATES]
    while pending:
        ready = [gate for gate in pending
                 if all(not isinstance(load, str) or load in placed for load in loads[gate])]
        if not ready:
            raise PlanError(f"the change has a loop through {pending[0]}")
        for gate in ready:
            kind = kinds[gate]
            inputs = next(inputs for name, _, inputs in GATES if name == gate)
            ends = [placed[load][2] if isinstance(load, str) else load for load in loads[gate]]
            sources = input_points(inputs)
            best = None
            for spare in spares[kind]:
                wire = half_perimeter([spare[2]] + ends)
                over = max(0.0, wire - reach[kind])
                cost = (over, wire + 0.5 * sum(math.dist(spare[2], point) for point in sources))
                if best is None or cost < best[0]:
                    best = (cost, spare)
            if best is None:
                raise PlanError(f"no free spare {kind} for {gate}")
            spares[kind].remove(best[1])
            placed[gate] = best[1]
            pending.remove(gate)

    # wires: every new net from its driver to its loads, each existing input from its nearest copy.
    # A new register's output is the net its Q already drives, the link to its chain neighbour, so
    # the chain stays as it is.
    output = {name: "{" + chosen[name][1].findITerm("Q").getNet().getName() + "}" for name in REGISTERS}
    rows, edits = [], []
    for gate, kind, inputs in GATES:
        island, inst, point = placed[gate]
        for pin, source in inputs.items():
            if source in signals:
                distance, net = nearest_copy(signals[source], point, units)
                edits.append(f"metal_connect {inst.getName()} {pin} {{{net.getName()}}}")
                rows.append([source, net.getName(), "existing", f"{distance:.0f}", "", ""])
            else:
                edits.append(f"metal_connect {inst.getName()} {pin} {output.get(source, 'metal_' + source)}")
        edits.append(f"metal_drive {inst.getName()} {'Y' if kind not in ('and2_2', 'or2_2', 'mux2_2', 'buf_4') else 'X'} "
                     f"metal_{gate}")
    for name, gate in REGISTERS.items():
        island, inst, point = chosen[name]
        edits.append(f"metal_connect {inst.getName()} D metal_{gate}")
    for (name, pin), net in MOVED.items():
        edits.append(f"metal_connect {{{register(block, name).getName()}}} {pin} metal_{net}")

    # each new net's wire against its driver's reach
    misses = []
    drivers = {gate: (kind, placed[gate][2]) for gate, kind, _ in GATES}
    drivers.update({name: ("sdfrtp_1", chosen[name][2]) for name in REGISTERS})
    for net, (kind, point) in drivers.items():
        ends = [placed[load][2] if isinstance(load, str) else load for load in loads[net]]
        length = half_perimeter([point] + ends)
        rows.append([f"metal_{net}", placed[net][0] if net in placed else "", kind, f"{length:.0f}",
                     f"{reach[kind]:.0f}", "ok" if length <= reach[kind] else "over"])
        if length > reach[kind]:
            misses.append(f"metal_{net}: {length:.0f} um of wire from a {kind}, reach {reach[kind]:.0f} um")

    with open(options.table, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["net", "island_or_copy", "driver", "wire_um", "reach_um", "verdict"])
        writer.writerows(rows)
    # The register file's own flop nearest each new register gives its clock leaf and reset net.
    register_file = [inst for inst in block.getInsts()
                     if inst.getName().startswith("u_regs.") and inst.findITerm("RESET_B") is not None
                     and inst.findITerm("CLK") is not None]
    with open(options.edits, "w") as out:
        for name, (island, inst, point) in chosen.items():
            nearest = min(register_file, key=lambda other: math.dist(point, point_of(other, units)))
            reset = nearest.findITerm("RESET_B").getNet().getName()
            current = inst.findITerm("CLK").getNet().getName()

            # A spare already on one of the register file's leaves keeps it, and its chain keeps its skew.
            clock = current if clocks_register_file(inst) else nearest.findITerm("CLK").getNet().getName()
            rows.append([name, inst.getName(), f"clock {clock} (was {current})", f"reset {reset}", "", ""])
            out.write(f"metal_register {inst.getName()} {name} {{{clock}}} {{{reset}}}\n")
        out.write("\n".join(edits) + "\n")

    kinds = collections.Counter(kind for _, kind, _ in GATES)
    print(f"gates: {len(GATES)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"registers: {len(REGISTERS)}")
    print("islands used: " + ", ".join(sorted({island for island, _, _ in placed.values()})))
    for row in rows:
        print("  ".join(row))
    if misses:
        for miss in misses:
            print(f"FAIL {miss}")
        sys.exit(1)


try:
    main()
except PlanError as error:
    print(f"FAIL {error}")
    sys.exit(1)

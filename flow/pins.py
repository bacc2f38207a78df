import os
import re

WEST_GROUPS = ("pix_", "drv_", "axi_", "sns_")


def declared_order(netlist, top):
    """Port names in the order of the top module's header."""
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);", text, re.S)
    return [name.strip().lstrip("\\") for name in match.group(1).split(",")]


def group_of(name):
    for prefix in WEST_GROUPS:
        if name.startswith(prefix):
            return prefix
    if name.startswith("apb_"):
        return "apb_"
    if name in ("clk", "pclk", "rst_n", "presetn"):
        return "clock"
    return "other"


def bits_by_port(block):
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        found.setdefault(base, []).append((index, name))
    return {base: [name for _, name in sorted(bits)] for base, bits in found.items()}


def ordered_pins(block, netlist, top, side):
    bits = bits_by_port(block)
    ordered = []
    for base in declared_order(netlist, top):
        if base not in bits:
            continue
        group = group_of(base)
        if (group in WEST_GROUPS) == (side == "west"):
            ordered.extend((group, name) for name in bits[base])
    return ordered


def spread(pins, start, end, gap):
    """Even positions from start to end, with a gap of several pitches between groups."""
    groups = len({group for group, _ in pins})
    steps = len(pins) - 1 + (groups - 1) * (gap - 1)
    pitch = (end - start) / max(steps, 1)
    positions = []
    position = start
    previous = None
    for group, name in pins:
        if previous is not None:
            position += pitch * (gap if group != previous else 1)
        positions.append((name, position))
        previous = group
    return positions, pitch


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def place_commands(block, netlist, die, core, band_east, top="bormio_cmp"):
    west_layer = os.environ["PIN_LAYER_WEST"]
    north_layer = os.environ["PIN_LAYER_NORTH"]
    edge_margin = float(os.environ["PIN_EDGE_MARGIN"])
    gap = int(os.environ["PIN_GROUP_GAP"])
    lines = ["# PINS"]

    # Functional buses on the west edge, north to south in the pixel hub's order
    west = ordered_pins(block, netlist, top, "west")
    positions, pitch = spread(west, die[3] - edge_margin, die[1] + edge_margin, gap)
    lines.append(f"# west: {len(west)} pins at a pitch of {abs(pitch):.2f} um")
    for name, y in positions:
        y = on_track(y, 0.34, 0.68)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {west_layer} -location {{{die[0]:.3f} {y:.3f}}} -force_to_die_boundary")

    # APB, clocks, resets and test pins on the north edge over the logic band, west to east
    north = ordered_pins(block, netlist, top, "north")
    positions, pitch = spread(north, core[0] + edge_margin, band_east - edge_margin, gap)
    lines.append(f"# north: {len(north)} pins at a pitch of {pitch:.2f} um")
    for name, x in positions:
        x = on_track(x, 0.23, 0.46)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {north_layer} -location {{{x:.3f} {die[3]:.3f}}} -force_to_die_boundary")
    return lines

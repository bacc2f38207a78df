import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from openroad_session import Session, ToolError  # noqa: E402

CORNERS = {"min": "RCX_RULES_MIN", "nom": "RCX_RULES_NOM", "max": "RCX_RULES_MAX"}
EXPECTED = {"met1": 1.12, "met2": 1.12, "met3": 1.12, "met4": 1.08, "met5": 1.08}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--scaled", required=True, help="rule file of the late kit at this corner")
    parser.add_argument("--original", help="the kit's own rule file, by default RCX_RULES_<CORNER>")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", type=int, default=3, help="nets per layer")
    parser.add_argument("--share", type=float, default=0.95, help="least part of a net's wire length on its layer")
    # A net also takes part of its capacitance from the tables of other layers, from the wires that
    # cross under it above all, so a met4 or met5 net reads a little over 1.08. The tolerance is kept
    # under half of the 0.04 between the two factors, so a layer given the other factor still fails.
    parser.add_argument("--tolerance", type=float, default=0.015, help="largest distance of a layer's mean ratio from its factor")
    options = parser.parse_args()
    if options.original is None:
        options.original = os.environ.get(CORNERS[options.corner], "")
    for path in (options.def_file, options.original, options.scaled):
        if not os.path.isfile(path):
            parser.error(f"no file at {path!r}")
    return options


# NET CHOICE
# The longest signal nets whose wire lies mostly on one layer are taken, ties broken by name.

def layer_lengths(wire):
    lengths = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            if segment.shape.isVia():
                continue
            name = segment.layer.getName()
            lengths[name] = lengths.get(name, 0) + max(segment.shape.getDX(), segment.shape.getDY())
    return lengths


def choose_nets(block, options):
    microns = block.getDbUnitsPerMicron()
    candidates = {layer: [] for layer in EXPECTED}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        lengths = layer_lengths(net.getWire())
        total = sum(lengths.values())
        if total == 0:
            continue
        layer, length = max(lengths.items(), key=lambda item: item[1])
        if layer in candidates and length >= options.share * total:
            candidates[layer].append((-total, net.getName(), length / total))
    chosen = []
    for layer, found in candidates.items():
        found.sort()
        if len(found) < options.nets:
            fail(f"{layer} has {len(found)} nets with {options.share:.0%} of their wire on it, {options.nets} are needed")
        for total, name, share in found[:options.nets]:
            chosen.append({"layer": layer, "net": name, "length": -total / microns, "share": share})
    return chosen


# EXTRACTION

def capacitances(session, block, rules, chosen):
    session.run(f"extract_parasitics -ext_model_file {rules}")
    values = {}
    for entry in chosen:
        net = block.findNet(entry["net"])
        values[entry["net"]] = net.getTotalCapacitance(0, True)
    return values


def measure(session, options):
    session.read_layout(options.def_file, [])
    block = session.design.getBlock()
    chosen = choose_nets(block, options)
    original = capacitances(session, block, options.original, chosen)
    scaled = capacitances(session, block, options.scaled, chosen)
    for entry in chosen:
        entry["original"] = original[entry["net"]]
        entry["scaled"] = scaled[entry["net"]]
        if entry["original"] <= 0:
            fail(f"{entry['net']} has no extracted capacitance with {options.original}")
        else:
            entry["ratio"] = entry["scaled"] / entry["original"]
    return chosen


# REPORT

def table(heads, rows):
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    return "\n".join("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
                     for row in [heads, ["-" * width for width in widths], *rows])


def judge(options, chosen):
    layers = []
    for layer, factor in EXPECTED.items():
        ratios = [entry["ratio"] for entry in chosen if entry["layer"] == layer and "ratio" in entry]
        if not ratios:
            fail(f"{layer} has no measured net")
            layers.append([layer, "0", "-", f"{factor:.2f}", "FAIL"])
            continue
        mean = sum(ratios) / len(ratios)
        passed = abs(mean - factor) <= options.tolerance
        if not passed:
            fail(f"{layer} mean ratio {mean:.4f} is off its factor {factor:.2f} by more than {options.tolerance:g}")
        layers.append([layer, str(len(ratios)), f"{mean:.4f}", f"{factor:.2f}", "PASS" if passed else "FAIL"])
    return layers


def write_report(options, chosen, layers):
    net_rows = [[entry["layer"], entry["net"], f"{entry['length']:.1f}", f"{entry['share']:.3f}",
                 f"{entry['original']:.3f}", f"{entry['scaled']:.3f}", f"{entry.get('ratio', 0):.4f}"]
                for entry in chosen if "original" in entry]
    text = f"""Wire capacitance of {options.def_file} at the {options.corner} corner

Each net is extracted with {options.original}
and with {options.scaled}.
Capacitance is that of the wire, coupling included, and holds no pin load.
Nets have at least {options.share:.0%} of their wire length on their layer.

{table(["layer", "net", "length um", "share", "original fF", "scaled fF", "ratio"], net_rows) if net_rows else "no nets measured"}

{table(["layer", "nets", "mean ratio", "expected", "result"], layers)}

{'PASS' if not failures else 'FAIL'}: {len(layers) - sum(row[-1] == 'FAIL' for row in layers)} of {len(layers)} layers within {options.tolerance:g} of their factor
""" + "".join(f"FAIL {message}\n" for message in failures)
    with open(options.report, "w") as report:
        report.write(text)
    print(text)


def main():
    options = arguments()
    os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
    session = Session()
    chosen = []
    try:
        chosen = measure(session, options)
    except ToolError as error:
        fail(str(error))
    layers = judge(options, chosen)
    write_report(options, chosen, layers)
    sys.exit(1 if failures else 0)


main()

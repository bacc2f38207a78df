import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from openroad_session import Session, ToolError  # noqa: E402

PATH_LIMIT = 20000
PORT_PATTERN = re.compile(r"^(?:pix|drv|axi|sns|apb|scan|test|irq|rst|presetn)")


def split_name(name):
    name = name.replace("\\", "")
    return name.rsplit(".", 1) if "." in name else ("top", name)


def find_inst(block, name):
    # The database keeps the DEF's escaped brackets in instance names.
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def stage_of(name, block):
    name = name.replace("\\", "")
    instance, terminal = name, ""
    inst = find_inst(block, name)
    if inst is None and "/" in name:
        instance, terminal = name.rsplit("/", 1)
        inst = find_inst(block, instance)
    if inst is None:
        return "port", re.sub(r"\[\d+\]$", "", name)
    unit, register = split_name(instance)
    master = inst.getMaster()
    if master.isBlock():
        return unit, "SRAM " + (re.sub(r"\d+$", "", terminal) if terminal else "pins")
    if "sdlclkp" in master.getName():
        return unit, "clock gate"
    register = re.sub(r"\$.*$", "", register)
    register = re.sub(r"(\[\d+\])+$", "", register)
    return unit, register


def parse_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "points": [], "slack": None}
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split()[1]
        elif current is not None and "slack (" in line:
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None
        elif current is not None:
            fields = line.split()
            if len(fields) >= 4 and fields[2] in ("^", "v") and fields[-1].startswith("("):
                current["points"].append(fields[3])
    return paths


def measure(path, block):
    cells = []
    for pin in path["points"]:
        pin = pin.replace("\\", "")
        if "/" not in pin:
            continue
        instance = pin.rsplit("/", 1)[0]
        inst = find_inst(block, instance)
        iterm = inst.findITerm(pin.rsplit("/", 1)[1]) if inst is not None else None
        if iterm is None or not iterm.isOutputSignal():
            continue
        inst = find_inst(block, instance)
        if inst is not None:
            cells.append(inst)
    places = []
    for pin in path["points"]:
        pin = pin.replace("\\", "")
        if "/" in pin:
            inst = find_inst(block, pin.rsplit("/", 1)[0])
            if inst is not None:
                box = inst.getBBox()
                places.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        else:
            bterm = block.findBTerm(pin)
            if bterm is not None:
                for bpin in bterm.getBPins():
                    box = bpin.getBBox()
                    places.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
                    break
    length = 0.0
    for (x0, y0), (x1, y1) in zip(places, places[1:]):
        length += abs(x1 - x0) + abs(y1 - y0)
    units = block.getDbUnitsPerMicron()
    # The launching register's clock-to-output counts as no logic level.
    return max(len(cells) - 1, 0), length / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--paths", type=int, default=PATH_LIMIT)
    parser.add_argument("--ideal", action="store_true", help="keep the clocks ideal, as before the tree")
    parser.add_argument("--slack-max", type=float, default=0.0, help="ns; endpoints under it are listed")
    options = parser.parse_args()

    session = Session()
    try:
        session.read_layout(options.def_file, [os.environ["LIB_SLOW"], *os.environ["SRAM_FLOW_LIBS"].split()])
        session.run(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
        session.run(f"read_sdc {options.sdc}")
        if not options.ideal:
            session.run("set_propagated_clock [all_clocks]")
            session.run("set ::clock_tree_built 1")
            session.run(f"read_sdc {options.sdc}")
        session.run("estimate_parasitics -placement")
        worst = session.capture("report_worst_slack -max -digits 3")
        tns = session.capture("report_tns -digits 3")
        text = session.capture(
            f"report_checks -path_delay max -group_path_count {options.paths} -endpoint_path_count 1 "
            f"-slack_max {options.slack_max} -digits 3"
        )
    except ToolError as error:
        print(f"FAIL {error}")
        return 1

    block = session.design.getBlock()
    paths = parse_paths(text)
    if "slack (" in text and not paths:
        print("FAIL no path parsed from the timing report")
        return 1
    classes = collections.OrderedDict()
    for path in paths:
        start = stage_of(path["start"], block)
        end = stage_of(path["end"], block)
        depth, length = measure(path, block)
        key = (start, end)
        entry = classes.setdefault(key, {"count": 0, "worst": math.inf, "depth": 0, "length": 0.0, "example": path})
        entry["count"] += 1
        if path["slack"] < entry["worst"]:
            entry.update(worst=path["slack"], depth=depth, length=length, example=path)

    rows = sorted(classes.items(), key=lambda item: item[1]["worst"])
    with open(options.report, "w") as report:
        report.write(f"{worst.strip()}\n{tns.strip()}\n")
        failing = sum(1 for path in paths if path["slack"] < 0)
        report.write(f"endpoints under {options.slack_max:+.3f} ns {len(paths)} (under zero {failing}), "
                     f"classes {len(rows)}\n\n")
        heads = ["from unit", "from stage", "to unit", "to stage", "count", "worst", "depth", "wire um"]
        lines = [[start_unit, start_stage, end_unit, end_stage, str(entry["count"]), f"{entry['worst']:.3f}",
                  str(entry["depth"]), f"{entry['length']:.0f}"]
                 for ((start_unit, start_stage), (end_unit, end_stage)), entry in rows]
        widths = [max([len(head)] + [len(line[index]) for line in lines]) for index, head in enumerate(heads)]
        for line in [heads] + lines:
            report.write("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() + "\n")
        report.write("\nworst path of each class\n")
        for _, entry in rows:
            report.write(f"{entry['example']['start']} -> {entry['example']['end']} {entry['worst']:.3f}\n")
    print(f"classes: {len(paths)} endpoints under {options.slack_max:+.3f} ns in {len(rows)} classes, worst {rows[0][1]['worst'] if rows else 0:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

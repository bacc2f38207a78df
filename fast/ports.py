import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from classes import find_inst  # noqa: E402
from openroad_session import Session, ToolError  # noqa: E402

NUMBER = r"-?\d+\.\d+"
GROUPS = ["pix_*", "drv_*", "axi_*", "sns_*", "scan_in*", "scan_out*", "scan_en", "test_mode", "irq"]


def parse(text):
    # The first clock network line is the launch side, the second the capture side.
    found = {"network": [], "cells": [], "points": []}
    for line in text.splitlines():
        fields = line.split()
        if "clock network delay" in line:
            found["network"].append(float(re.findall(NUMBER, line)[0]))
        elif "input external delay" in line or "output external delay" in line:
            found["external"] = float(re.findall(NUMBER, line)[0])
        elif "library setup time" in line:
            found["setup"] = float(re.findall(NUMBER, line)[0])
        elif "clock uncertainty" in line:
            found["uncertainty"] = float(re.findall(NUMBER, line)[0])
        elif "slack (" in line:
            found["slack"] = float(fields[0])
        elif line.startswith("Startpoint:"):
            found["start"] = fields[1]
        elif line.startswith("Endpoint:"):
            found["end"] = fields[1]
        elif len(fields) >= 4 and fields[-3] in ("^", "v") and fields[-1].startswith("("):
            delay = float(fields[-5]) if len(fields) >= 5 else 0.0
            found["points"].append((fields[-2], delay, fields[-1].strip("()")))
    return found


def place_of(block, name):
    name = name.replace("\\", "")
    if "/" in name:
        inst = find_inst(block, name.rsplit("/", 1)[0])
        if inst is None:
            return None
        box = inst.getBBox()
    else:
        bterm = block.findBTerm(name)
        if bterm is None or not bterm.getBPins():
            return None
        box = bterm.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    session = Session()
    try:
        session.read_layout(options.def_file, [os.environ["LIB_SLOW"], *os.environ["SRAM_FLOW_LIBS"].split()])
        session.run(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
        session.run(f"read_sdc {options.sdc}")
        session.run("set_propagated_clock [all_clocks]")
        session.run("set ::clock_tree_built 1")
        session.run(f"read_sdc {options.sdc}")
        session.run("estimate_parasitics -placement")
        block = session.design.getBlock()
        units = block.getDbUnitsPerMicron()
        rows = []
        for group in GROUPS:
            for side in ("from", "to"):
                text = session.capture(f"report_checks -path_delay max -{side} [get_ports -quiet {{{group}}}] "
                                       "-digits 3")
                if "slack (" not in text:
                    continue
                path = parse(text)
                if len(path["network"]) < 2 or "slack" not in path:
                    raise ToolError(f"unparsed path {side} {group}")
                places = [place_of(block, point) for point, _, _ in path["points"]]
                places = [place for place in places if place]
                wire = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(places, places[1:])) / units
                buffers = sum(delay for point, delay, cell in path["points"]
                              if re.search(r"__(clk)?(buf|inv)_", cell) and "/" in point)
                cells = len([1 for point, _, cell in path["points"] if "/" in point]) // 2
                rows.append([group, side, path["start"], path["end"], path["network"][0], path["network"][1],
                             path.get("external", 0.0), buffers, cells, wire, path["slack"]])
    except ToolError as error:
        print(f"FAIL {error}")
        return 1

    heads = ["ports", "side", "start", "end", "launch clock", "capture clock", "budget", "buffers",
             "cells", "wire um", "slack"]
    lines = [[row[0], row[1], row[2], row[3], f"{row[4]:.3f}", f"{row[5]:.3f}", f"{row[6]:.3f}", f"{row[7]:.3f}",
              str(row[8]), f"{row[9]:.0f}", f"{row[10]:.3f}"] for row in rows]
    widths = [max([len(head)] + [len(line[index]) for line in lines]) for index, head in enumerate(heads)]
    with open(options.report, "w") as report:
        for line in [heads] + lines:
            report.write("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() + "\n")
    print(f"ports: {len(rows)} port paths, worst {min(row[10] for row in rows):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

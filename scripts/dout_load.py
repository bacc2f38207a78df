import argparse
import os
import re
import sys

from openroad_session import Session, ToolError

NUMBER = r"\d+\.\d+"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="instance names, wildcards allowed")
    parser.add_argument("--ports", nargs="+", default=["dout0", "dout1"])
    parser.add_argument("--expected-pins", type=int, required=True)
    parser.add_argument("--max-wire", type=float, required=True, help="fF of wire on each net")
    parser.add_argument("--max-load", type=float, required=True, help="fF of wire and pins at the macro pin")
    parser.add_argument("--margin", type=float, required=True, help="percent kept below --max-load")
    parser.add_argument("--liberty", default=os.environ.get("LIB_SLOW"))
    parser.add_argument("--rc-rules", default=os.environ.get("RCX_RULES_MAX"))
    return parser.parse_args()


def high(text):
    return max(float(value) for value in text.split("-"))


def measure(session, options):
    session.read_layout(options.def_file, [options.liberty, *os.environ["SRAM_FLOW_LIBS"].split()])
    spef = os.path.join(os.path.dirname(options.report), "dout_load_max.spef")
    session.extract(options.rc_rules, spef)
    session.run(f"read_spef {spef}")

    # Each pin is printed with its net, so a pin that lost its net stays in the count.
    patterns = " ".join(options.macros)
    ports = " ".join(options.ports)
    text = session.capture(f"foreach macro [get_cells {{{patterns}}}] {{\n"
                           f"  foreach port {{{ports}}} {{\n"
                           "    foreach pin [get_pins [get_full_name $macro]/$port*] {\n"
                           "      set net [$pin net]\n"
                           "      if {$net eq \"NULL\"} { puts \"pin [get_full_name $pin] -\"; continue }\n"
                           "      puts \"pin [get_full_name $pin] [get_full_name $net]\"\n"
                           "      report_net -digits 6 [get_full_name $pin]\n"
                           "    }\n"
                           "  }\n"
                           "}")
    nets = []
    for block in re.split(r"^(?=pin )", text, flags=re.M):
        if not block.startswith("pin "):
            continue
        pin, net = block.split("\n", 1)[0].split()[1:3]
        entry = {"pin": pin, "net": net}
        nets.append(entry)
        if net == "-":
            continue
        figures = {key: re.search(rf"^ {label}: ({NUMBER}(?:-{NUMBER})?)$", block, re.M) for key, label in
                   (("pins", "Pin capacitance"), ("wire", "Wire capacitance"), ("total", "Total capacitance"))}
        loads = re.search(r"^ Number of loads: (\d+)$", block, re.M)
        if not loads or not all(figures.values()):
            fail(f"report_net on {net} of {pin} could not be read")
            continue
        entry.update({key: 1000 * high(match.group(1)) for key, match in figures.items()})
        entry["loads"] = int(loads.group(1))
    return nets


def write_report(options, nets):
    measured = sorted((entry for entry in nets if "total" in entry), key=lambda entry: -entry["total"])
    factor = 1 + options.margin / 100
    heads = ["pin", "net", "loads", "wire fF", "pins fF", "total fF", f"total x {factor:.2f} fF"]
    rows = [[entry["pin"], entry["net"], str(entry["loads"]), f"{entry['wire']:.2f}", f"{entry['pins']:.2f}",
             f"{entry['total']:.2f}", f"{entry['total'] * factor:.2f}"] for entry in measured[:10]]
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)] if rows else []
    table = "\n".join("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
                      for row in [heads, ["-" * width for width in widths], *rows])
    macros = {entry["pin"].rsplit("/", 1)[0] for entry in nets}
    unloaded = sum(1 for entry in measured if entry["loads"] == 0)
    worst_wire = max((entry["wire"] for entry in measured), default=0.0)
    worst_total = measured[0]["total"] if measured else 0.0
    summary = (f"{len(nets)} of {options.expected_pins} pins on {len(macros)} macros, {len(measured) - unloaded} loaded "
               f"and {unloaded} unloaded; worst wire {worst_wire:.2f} fF (limit {options.max_wire:g}), worst total "
               f"{worst_total:.2f} fF, {worst_total * factor:.2f} fF with the {options.margin:g}% margin "
               f"(limit {options.max_load:g}): {'PASS' if not failures else 'FAIL'}")
    text = f"""Read-data net load of {options.def_file}

Wire capacitance is extracted from the routed layout with {os.path.basename(options.rc_rules)},
coupling taken to ground. Pin capacitance is that of the loads at {os.path.basename(options.liberty)}.

Worst ten by total load:

{table}

{summary}
""" + "".join(f"FAIL {message}\n" for message in failures)
    with open(options.report, "w") as report:
        report.write(text)
    print(text)


def main():
    options = arguments()
    os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
    session = Session()
    nets = []
    try:
        nets = measure(session, options)
    except ToolError as error:
        fail(str(error))

    factor = 1 + options.margin / 100
    if len(nets) != options.expected_pins:
        fail(f"{len(nets)} read-data pins found where {options.expected_pins} are expected")
    for entry in nets:
        if entry["net"] == "-":
            fail(f"{entry['pin']} has no net")
        elif "total" in entry:
            if entry["wire"] > options.max_wire:
                fail(f"{entry['net']} of {entry['pin']} has {entry['wire']:.2f} fF of wire, over {options.max_wire:g} fF")
            if entry["total"] * factor > options.max_load:
                fail(f"{entry['net']} of {entry['pin']} loads {entry['total']:.2f} fF, {entry['total'] * factor:.2f} fF "
                     f"with the {options.margin:g}% margin, over {options.max_load:g} fF")
    write_report(options, nets)
    sys.exit(1 if failures else 0)


main()

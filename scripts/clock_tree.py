import argparse
import hashlib
import math
import os
import re
import sys
import textwrap

from openroad_session import Session, ToolError, library_name

CORNERS = {
    "slow": ("LIB_SLOW", "RCX_RULES_MAX", "max RC"),
    "fast": ("LIB_FAST", "RCX_RULES_MIN", "min RC"),
    "typical": ("LIB_TYPICAL", "RCX_RULES_NOM", "nominal RC"),
}
MODES = {"func": "SDC_FUNC", "shift": "SDC_SHIFT"}
NUMBER = r"-?\d+\.\d+"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--max-slew", type=float, default=0.5, help="ns, at every sink clock pin")
    parser.add_argument("--max-latency", type=float, help="ns, port to any sink clock pin")
    parser.add_argument("--max-skew", type=float, help="ns, among the register clock pins")
    parser.add_argument("--max-register-slew-typical", type=float, help="ns, at every register clock pin at tt")
    parser.add_argument("--max-port-spread", type=float,
                        help="ns, of a port register's latency from the mean over the registers, clk in func")
    parser.add_argument("--estimate", nargs=2, type=float, metavar=("LATEST", "SKEW"),
                        help="ns, written estimate of clk's latest register arrival and skew in func at ss")
    parser.add_argument("--estimate-tolerance", type=float, default=0.3)
    return parser.parse_args()


# LAYOUT AND PARASITICS

def load(session, options):
    cell_libraries = [os.environ[CORNERS[corner][0]] for corner in options.corners]
    sram_libraries = os.environ["SRAM_FLOW_LIBS"].split()
    session.read_layout(options.def_file, cell_libraries[:1] + sram_libraries, cell_libraries[1:])
    folder = os.path.dirname(options.report)
    for corner in options.corners:
        spef = os.path.join(folder, f"clock_tree_{corner}.spef")
        session.extract(os.environ[CORNERS[corner][1]], spef)
        session.run(f"read_spef -name {corner} {spef}")

    for mode, sdc in MODES.items():
        session.run(f"read_sdc -mode {mode} {os.environ[sdc]}")
    sram_names = " ".join(library_name(path) for path in sram_libraries)
    for mode in MODES:
        for corner in options.corners:
            cells = library_name(os.environ[CORNERS[corner][0]])
            session.run(f"define_scene {mode}_{corner} -mode {mode} -liberty {{{cells} {sram_names}}} -spef {corner}")
    for mode in MODES:
        session.run(f"set_mode {mode}; set_propagated_clock [all_clocks]")


# SINK LATENCY AND SLEW

def measure(session, mode, corner, clock):
    # The source edge time is taken off, so a latency runs from the clock port's rising edge.
    text = session.capture(f"set_mode {mode}\n"
                           f"set clock [lindex [get_clocks {clock}] 0]\n"
                           "puts \"edge [sta::time_sta_ui [lindex [$clock waveform] 0]]\"\n"
                           "foreach pin [all_registers -clock $clock -clock_pins] {\n"
                           "  puts \"pin [get_full_name $pin]\"\n"
                           f"  report_arrival -scene {mode}_{corner} -digits 4 $pin\n"
                           f"  report_slews -scenes {mode}_{corner} -digits 4 $pin\n"
                           "}")
    edge = re.search(rf"^edge ({NUMBER}|-?\d+)$", text, re.M)
    if not edge:
        raise ToolError(f"no rising edge for {clock} in mode {mode}")
    edge = float(edge.group(1))
    arrival = re.compile(rf"^\({re.escape(clock)} \^\) r (\S+):(\S+) f (\S+):(\S+)$")
    slew = re.compile(rf" \^ ({NUMBER}):({NUMBER}) v ({NUMBER}):({NUMBER})$")
    found = {}
    pin = None
    for line in text.splitlines():
        if line.startswith("pin "):
            pin = line.split()[1]
            found[pin] = {}
        elif pin and (match := arrival.match(line)):
            rise_early, rise_late, fall_early, fall_late = match.groups()
            early, late = (rise_early, rise_late) if rise_late != "---" else (fall_early, fall_late)
            if late != "---":
                found[pin]["early"] = float(early) - edge
                found[pin]["late"] = float(late) - edge
        elif pin and line.startswith(pin + " ") and (match := slew.search(line)):
            found[pin]["slew"] = max(float(value) for value in match.groups())
    return found


# PORT REGISTERS
# Registers whose data input comes from an input port, or whose output reaches an output port,
# through buffers and inverters alone.

def port_registers(session):
    block = session.design.getBlock()
    found = set()

    def passes(inst):
        name = inst.getMaster().getName()
        return re.search(r"__(clk)?(buf|inv)_\d+$", name) is not None

    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        input_port = bterm.getIoType() == "INPUT"
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if input_port and not iterm.isInputSignal():
                    continue
                if not input_port and not iterm.isOutputSignal():
                    continue
                if inst.getMaster().isBlock():
                    continue
                if passes(inst):
                    for other in inst.getITerms():
                        if (other.isOutputSignal() if input_port else other.isInputSignal()) and other.getNet():
                            pending.append(other.getNet())
                elif inst.findITerm("CLK") is not None and (not input_port or iterm.getMTerm().getName() in ("D", "DE")):
                    found.add(inst.getName().replace("\\", "") + "/CLK")
    return found


# STA'S OWN FIGURES

def clock_blocks(text):
    blocks = {}
    name = None
    for line in text.splitlines():
        if line.startswith("Clock "):
            name = line.split()[1]
            blocks[name] = []
        elif name:
            blocks[name].append(line)
    return blocks


def sta_figures(session, mode, corner):
    scene = f"{mode}_{corner}"
    figures = {}
    reports = [session.capture(f"report_clock_latency -scenes {scene} -digits 4"),
               session.capture(f"report_clock_skew -setup -scenes {scene} -digits 4"),
               session.capture(f"report_clock_skew -hold -scenes {scene} -digits 4")]
    print(f"{scene}\n" + "".join(reports))
    latency, setup, hold = (clock_blocks(text) for text in reports)
    for clock, lines in latency.items():
        text = "\n".join(lines)
        rise = re.search(rf"rise -> rise.*?^\s*({NUMBER})\s+({NUMBER}) latency\s*$\s*^\s*({NUMBER}) skew", text, re.S | re.M)
        if rise:
            figures[clock] = {"latency_min": float(rise.group(1)), "latency_max": float(rise.group(2)),
                              "latency_skew": float(rise.group(3))}
    for key, blocks in (("setup_skew", setup), ("hold_skew", hold)):
        for clock, lines in blocks.items():
            skew = re.search(rf"^\s*({NUMBER}) {key.split('_')[0]} skew\s*$", "\n".join(lines), re.M)
            if skew and clock in figures:
                figures[clock][key] = float(skew.group(1))
    return figures


# TABLE

def row_figures(found, macros, ports=frozenset()):
    registers = [times for pin, times in found.items() if pin.rsplit("/", 1)[0] not in macros]
    register_pins = [pin for pin in found if pin.rsplit("/", 1)[0] not in macros]
    macro_pins = [times for pin, times in found.items() if pin.rsplit("/", 1)[0] in macros]
    figures = {"registers": len(registers), "macro_pins": len(macro_pins)}
    if registers:
        figures["register_min"] = min(times["early"] for times in registers)
        figures["register_max"] = max(times["late"] for times in registers)
        figures["register_skew"] = figures["register_max"] - min(times["late"] for times in registers)
    if macro_pins:
        figures["macro_min"] = min(times["early"] for times in macro_pins)
        figures["macro_max"] = max(times["late"] for times in macro_pins)
    worst = max(found, key=lambda pin: found[pin]["slew"])
    figures["slew"] = found[worst]["slew"]
    figures["slew_pin"] = worst
    if register_pins:
        worst = max(register_pins, key=lambda pin: found[pin]["slew"])
        figures["register_slew"] = found[worst]["slew"]
        figures["register_slew_pin"] = worst
        middle = {pin: (found[pin]["early"] + found[pin]["late"]) / 2 for pin in register_pins}
        mean = sum(middle.values()) / len(middle)
        at_ports = [pin for pin in register_pins if pin.replace("\\", "") in ports]
        figures["port_registers"] = len(at_ports)
        if at_ports:
            farthest = max(at_ports, key=lambda pin: abs(middle[pin] - mean))
            figures["port_spread"] = abs(middle[farthest] - mean)
            figures["port_spread_pin"] = farthest
    return figures


def cell(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}" if isinstance(value, float) else str(value)


def table(heads, rows):
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    lines = [heads, ["-" * width for width in widths], *rows]
    return "\n".join("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 100)


def write_report(options, rows, digest):
    corners = ", ".join(f"{corner} ({library_name(os.environ[CORNERS[corner][0]]).split('__')[-1]} with "
                        f"{CORNERS[corner][2]})" for corner in options.corners)
    heads = ["mode", "corner", "clock", "registers", "latency min", "latency max", "skew",
             "macro pins", "macro min", "macro max", "worst slew", "register slew", "port spread", "at pin"]
    main = [[row["mode"], row["corner"], row["clock"], cell(row.get("registers")), cell(row.get("register_min")),
             cell(row.get("register_max")), cell(row.get("register_skew")), cell(row.get("macro_pins")),
             cell(row.get("macro_min")), cell(row.get("macro_max")), cell(row.get("slew")),
             cell(row.get("register_slew"), 4), cell(row.get("port_spread")), row.get("slew_pin", "-")]
            for row in rows]
    sta_heads = ["mode", "corner", "clock", "latency min", "latency max", "latency skew", "setup skew", "hold skew"]
    sta_rows = [[row["mode"], row["corner"], row["clock"], *(cell(row.get(key)) for key in
                 ("latency_min", "latency_max", "latency_skew", "setup_skew", "hold_skew"))] for row in rows]
    limits = ", ".join(f"{name} {'none' if value is None else f'{value:g} ns'}" for name, value in
                       (("slew", options.max_slew), ("latency", options.max_latency), ("skew", options.max_skew),
                        ("register slew at tt", options.max_register_slew_typical),
                        ("port spread", options.max_port_spread)))
    if options.estimate:
        limits += (f", clk latest {options.estimate[0]:g} and skew {options.estimate[1]:g} ns at ss "
                   f"within {options.estimate_tolerance:g} ns")
    notes = [
        f"""The corners are {corners}. Each reads the parasitics extracted from the routed layout with the
        kit's rules for its RC corner. The SRAMs have a typical Liberty only, which every corner reads, so
        the macro figures are estimates.""",
        """Latencies in ns run from the clock port's rising edge to the sink clock pins, as the early minimum
        and the late maximum with the SDC's derates. Skew is the spread of the late latencies over the
        register clock pins, and the worst slew is taken over every sink clock pin.""",
    ]
    sta_note = """STA's own figures follow, from report_clock_latency (rise to rise, over every sink) and
        report_clock_skew. The latter takes the worst launch and capture pair of the timed paths, the
        clock gates' enable checks included, and adds the clock uncertainty."""
    text = "\n\n".join([
        f"Clock tree of {options.def_file} (sha256 {digest[:12]})",
        *(paragraph(note) for note in notes),
        table(heads, main),
        paragraph(sta_note),
        table(sta_heads, sta_rows),
        f"Limits: {limits}\nResult: {'PASS' if not failures else f'FAIL, {len(failures)} findings'}",
    ]) + "\n" + "".join(f"FAIL {message}\n" for message in failures)
    with open(options.report, "w") as report:
        report.write(text)
    print(text)


# MODES AND LIMITS

def measure_mode(session, options, mode, macros, macro_clock_pins, ports):
    rows = []
    clocks = session.capture(f"set_mode {mode}; foreach clock [all_clocks] {{ puts [get_name $clock] }}").split()
    if not clocks:
        fail(f"mode {mode} has no clocks")
    reached = set()
    for clock in clocks:
        for corner in options.corners:
            row = {"mode": mode, "corner": corner, "clock": clock}
            rows.append(row)
            found = measure(session, mode, corner, clock)
            reached.update(found.keys() & macro_clock_pins)
            if not found:
                fail(f"{clock} has no sinks in {mode}_{corner}")
                continue
            missing = [pin for pin, times in found.items() if {"early", "late", "slew"} - times.keys()]
            if missing:
                fail(f"{len(missing)} of {len(found)} {clock} sinks have no latency or slew in {mode}_{corner}, "
                     f"first {missing[0]}")
                continue
            row.update(row_figures(found, macros, ports))
            if not row["registers"]:
                fail(f"{clock} reaches no register in {mode}_{corner}")
    for pin in sorted(macro_clock_pins - reached):
        fail(f"macro clock pin {pin} is reached by no clock in mode {mode}")

    for corner in options.corners:
        figures = sta_figures(session, mode, corner)
        for row in rows:
            if row["corner"] == corner and row["clock"] in figures:
                row.update(figures[row["clock"]])
    return rows


def check_limits(rows, options):
    if not rows:
        fail("no clock was measured")
    for row in rows:
        name = f"{row['clock']} in {row['mode']}_{row['corner']}"
        missing = [key for key in ("register_min", "register_max", "register_skew", "slew", "latency_min",
                                   "latency_max", "latency_skew", "setup_skew", "hold_skew") if key not in row]
        if missing:
            fail(f"{name} has no {', '.join(missing)}")
        if "slew" in row and row["slew"] > options.max_slew:
            fail(f"{name} clock pin slew {row['slew']:.3f} ns at {row['slew_pin']} is over {options.max_slew:g} ns")
        latest = max((row[key] for key in ("register_max", "macro_max") if key in row), default=math.nan)
        if options.max_latency is not None and latest > options.max_latency:
            fail(f"{name} latency {latest:.3f} ns is over {options.max_latency:g} ns")
        if options.max_skew is not None and row.get("register_skew", 0) > options.max_skew:
            fail(f"{name} skew {row['register_skew']:.3f} ns is over {options.max_skew:g} ns")
        grade_row = row["clock"] == "clk" and row["mode"] == "func"
        if options.max_register_slew_typical is not None and row["corner"] == "typical" and "register_slew" in row \
                and row["register_slew"] > options.max_register_slew_typical:
            fail(f"{name} register clock pin slew {row['register_slew']:.4f} ns at {row['register_slew_pin']} "
                 f"is over {options.max_register_slew_typical:g} ns")
        if options.max_port_spread is not None and grade_row:
            if not row.get("port_registers"):
                fail(f"{name} has no port register")
            elif row["port_spread"] > options.max_port_spread:
                fail(f"{name} port register {row['port_spread_pin']} is {row['port_spread']:.3f} ns from the mean, "
                     f"over {options.max_port_spread:g} ns")
        if options.estimate and grade_row and row["corner"] == "slow" and "register_max" in row:
            latest, skew = options.estimate
            if abs(row["register_max"] - latest) > options.estimate_tolerance:
                fail(f"{name} latest arrival {row['register_max']:.3f} ns is more than "
                     f"{options.estimate_tolerance:g} ns from the estimate of {latest:g} ns")
            if abs(row["register_skew"] - skew) > options.estimate_tolerance:
                fail(f"{name} skew {row['register_skew']:.3f} ns is more than "
                     f"{options.estimate_tolerance:g} ns from the estimate of {skew:g} ns")


def sha256(path):
    digest = hashlib.sha256()
    if os.path.isfile(path):
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    options = arguments()
    os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
    session = Session()
    rows = []
    try:
        load(session, options)
        macros = set(session.macro_names())
        macro_clock_pins = set(session.capture(
            "foreach pin [get_pins -of_objects [get_cells {" + " ".join(macros) + "}] -filter is_register_clock] "
            "{ puts [get_full_name $pin] }").split()) if macros else set()
        ports = port_registers(session) if options.max_port_spread is not None else set()
        for mode in MODES:
            rows += measure_mode(session, options, mode, macros, macro_clock_pins, ports)
    except ToolError as error:
        fail(str(error))
    check_limits(rows, options)
    write_report(options, rows, sha256(options.def_file))
    sys.exit(1 if failures else 0)


main()

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from openroad_session import ToolError, Session, library_name  # noqa: E402

CORNERS = {"slow": ("LIB_SLOW", "RCX_RULES_MAX"), "typical": ("LIB_TYPICAL", "RCX_RULES_NOM"),
           "fast": ("LIB_FAST", "RCX_RULES_MIN")}
MODES = {"func": "SDC_FUNC", "shift": "SDC_SHIFT"}

# Endpoints of the change: the two new registers' data pins and the two pins that it took over.
ENDPOINTS = ["u_regs.irq_q", "u_regs.rdata_q[8]"]
NUMBER = r"-?\d+\.\d+"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="edit list of metal/plan.py")
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--max-slew", type=float, default=0.5)
    return parser.parse_args()


def load(session, options):
    cells = [os.environ[CORNERS[corner][0]] for corner in options.corners]
    srams = os.environ["SRAM_FLOW_LIBS"].split()
    session.read_layout(options.def_file, cells[:1] + srams, cells[1:])
    folder = os.path.dirname(options.report)
    for corner in options.corners:
        spef = os.path.join(folder, f"paths_{corner}.spef")
        session.extract(os.environ[CORNERS[corner][1]], spef)
        session.run(f"read_spef -name {corner} {spef}")
    for mode, sdc in MODES.items():
        session.run(f"read_sdc -mode {mode} {os.environ[sdc]}")
    sram_names = " ".join(library_name(path) for path in srams)
    for mode in MODES:
        for corner in options.corners:
            library = library_name(os.environ[CORNERS[corner][0]])
            session.run(f"define_scene {mode}_{corner} -mode {mode} -liberty {{{library} {sram_names}}} -spef {corner}")
    for mode in MODES:
        session.run(f"set_mode {mode}; set_propagated_clock [all_clocks]")


def main():
    options = arguments()
    with open(options.plan) as plan:
        text = plan.read()
    registers = re.findall(r"^metal_register (\S+) ", text, re.M)
    nets = sorted(set(re.findall(r"^metal_(?:connect|drive) \S+ \S+ (metal_\w+)$", text, re.M)))
    if len(registers) != 2 or not nets:
        raise ToolError(f"{options.plan} names {len(registers)} registers and {len(nets)} nets")

    session = Session()
    load(session, options)
    block = session.design.getBlock()
    pins = []
    for inst in block.getInsts():
        plain = inst.getName().replace("\\", "")
        if inst.getName() in registers or any(plain.startswith(name + "$") for name in ENDPOINTS):
            pins.append(plain + "/D")
    if len(pins) != 4:
        raise ToolError(f"found {len(pins)} of the change's four endpoints")
    loads = []
    nets += [block.findInst(name).findITerm("Q").getNet().getName() for name in registers]
    for name in nets:
        net = block.findNet(name)
        if net is None:
            raise ToolError(f"no net {name} in the layout")
        loads += [f"{iterm.getInst().getName().replace(chr(92), '')}/{iterm.getMTerm().getName()}"
                  for iterm in net.getITerms() if iterm.isInputSignal()]

    rows, failures = [], []
    for mode in MODES:
        for corner in options.corners:
            scene = f"{mode}_{corner}"
            slacks = []
            for pin in pins:
                for kind in ("max", "min"):
                    report = session.capture(f"set_mode {mode}\nreport_checks -to {{{pin}}} -path_delay {kind} "
                                             f"-scenes {scene} -format end -digits 3")
                    # The endpoint's line ends with required time, arrival and slack, then MET or VIOLATED.
                    line = next((line for line in report.splitlines() if line.startswith(pin)), None)
                    numbers = re.findall(NUMBER, line) if line else []
                    if len(numbers) < 3:
                        raise ToolError(f"no {kind} path to {pin} in {scene}:\n{report}")
                    slacks.append((kind, pin, float(numbers[-1])))
            worst_slew, worst_pin = 0.0, "-"
            for pin in loads:
                report = session.capture(f"set_mode {mode}\nreport_slews -scenes {scene} -digits 4 {{{pin}}}")
                found = re.search(rf" \^ ({NUMBER}):({NUMBER}) v ({NUMBER}):({NUMBER})$", report, re.M)
                if not found:
                    raise ToolError(f"no slew at {pin} in {scene}")
                slew = max(float(value) for value in found.groups())
                if slew > worst_slew:
                    worst_slew, worst_pin = slew, pin
            setup = min(slacks, key=lambda item: item[2] if item[0] == "max" else 1e9)
            hold = min(slacks, key=lambda item: item[2] if item[0] == "min" else 1e9)
            rows.append((mode, corner, setup[2], setup[1], hold[2], hold[1], worst_slew, worst_pin))
            if setup[2] < 0 or hold[2] < 0:
                failures.append(f"{scene}: setup {setup[2]:.3f} ns at {setup[1]}, hold {hold[2]:.3f} ns at {hold[1]}")
            if worst_slew > options.max_slew:
                failures.append(f"{scene}: slew {worst_slew:.3f} ns at {worst_pin}")

    lines = [f"New paths of {options.def_file}: {len(pins)} endpoints, {len(loads)} load pins on {len(nets)} changed nets",
             "", f"{'mode':6} {'corner':8} {'setup':>7}  {'at':32} {'hold':>7}  {'at':32} {'slew':>6}  at"]
    for mode, corner, setup, setup_pin, hold, hold_pin, slew, slew_pin in rows:
        lines.append(f"{mode:6} {corner:8} {setup:7.3f}  {setup_pin:32} {hold:7.3f}  {hold_pin:32} {slew:6.3f}  {slew_pin}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["Result: PASS"]
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


try:
    main()
except ToolError as error:
    print(f"FAIL {error}")
    sys.exit(1)

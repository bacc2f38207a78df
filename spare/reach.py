import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from openroad_session import Session, ToolError

KINDS = ["inv_2", "inv_4", "nand2_2", "nor2_2", "and2_2", "or2_2", "a21oi_2", "o21ai_2", "xnor2_2",
         "xor2_2", "mux2_2", "buf_2", "buf_4", "sdfrtp_1", "conb_1"]
LAYERS = ["met2", "met3"]
LIMITS = [0.5, 0.45]      # ns, max_transition and 10% below it
INPUT_SLEW = 0.15         # ns
SPOT_LENGTH = 150.0       # um
LONGEST = 4000.0          # um, top of the search
STEPS = 16                # halvings, 0.06 um at the end
SECTIONS = 20
PREFIX = "sky130_fd_sc_hd__"
LIBRARY = "sky130A/libs.ref/sky130_fd_sc_hd"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def arguments():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("kinds", nargs="*", default=KINDS)
    parser.add_argument("--liberty", default=f"{pdk}/{LIBRARY}/lib/{PREFIX}ss_100C_1v60.lib")
    parser.add_argument("--rc", default=os.path.join(root, "build/kit_eco/setRC.kit_eco.tcl"))
    parser.add_argument("--out", default=os.path.join(root, "build/spare_reach"))
    parser.add_argument("--tech-lef", default=f"{pdk}/{LIBRARY}/techlef/{PREFIX}nom.tlef")
    parser.add_argument("--cell-lef", default=f"{pdk}/{LIBRARY}/lef/sky130_fd_sc_hd.lef")
    return parser.parse_args()


# Resistance is kohm/um and capacitance pF/um, the units of the cell library. Returned as ohm/um and fF/um.
def layer_rc(path):
    values = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["set_layer_rc", "-layer"]:
                options = dict(zip(words[1::2], words[2::2]))
                values[options["-layer"]] = (1e3 * float(options["-resistance"]),
                                             1e3 * float(options["-capacitance"]))
    for layer in LAYERS:
        if layer not in values:
            fail(f"no set_layer_rc for {layer} in {path}")

        # Stop on values far from sky130 signal metal (0.1 to 1 ohm/um, 0.1 to 0.3 fF/um), because they
        # mean the file is written in other units.
        resistance, capacitance = values[layer]
        if not (0.01 < resistance < 10 and 0.03 < capacitance < 1):
            fail(f"{layer} has {resistance} ohm/um and {capacitance} fF/um, check the units of {path}")
    return values


class Bench:
    def __init__(self, options):
        self.session = Session()
        for path in (options.tech_lef, options.cell_lef):
            self.session.run(f"read_lef {path}")
        self.session.run(f"read_liberty {options.liberty}")
        self.out = options.out

    def value(self, command):
        self.session.run(f"set ::reach_value [{command}]")
        return self.session.design.evalTclString("set ::reach_value")

    def pins(self, kind, direction):
        test = f"if {{[get_property $pin direction] ne \"{direction}\"}} continue"
        return self.value(f"lmap pin [get_lib_pins */{PREFIX}{kind}/*] {{{test}; get_name $pin}}").split()

    def pin_cap(self, kind, pin):
        return 1e3 * float(self.value(f"get_property [get_lib_pins */{PREFIX}{kind}/{pin}] capacitance"))

    # NETLIST AND CONSTRAINTS
    def build(self, cases):
        ports = ["clk", "rstn"]
        lines = []
        for index, case in enumerate(cases):
            connections = [f".{case['pin']}(w{index})"]
            for pin in self.pins(case["kind"], "input"):
                net = {"CLK": "clk", "RESET_B": "rstn"}.get(pin, f"i{index}_{pin}")
                if net not in ports:
                    ports.append(net)
                connections.append(f".{pin}({net})")
            lines.append(f"  {PREFIX}{case['kind']} d{index} ({', '.join(connections)});")
            lines.append(f"  {PREFIX}sdfrtp_1 l{index} (.D(w{index}), .CLK(clk), .RESET_B(rstn));")
        wires = ", ".join(f"w{index}" for index in range(len(cases)))
        netlist = os.path.join(self.out, "reach.v")
        with open(netlist, "w") as target:
            target.write(f"module reach ({', '.join(ports)});\n  input {', '.join(ports)};\n  wire {wires};\n")
            target.write("\n".join(lines) + "\nendmodule\n")

        self.session.run(f"read_verilog {netlist}")
        self.session.run("link_design reach")
        self.session.run("create_clock -name clk -period 10 [get_ports clk]")
        self.session.run(f"set_clock_transition {INPUT_SLEW} [all_clocks]")
        data = [port for port in ports if port != "clk"]
        self.session.run(f"set_input_delay 0 -clock clk [get_ports {{{' '.join(data)}}}]")
        self.session.run(f"set_input_transition {INPUT_SLEW} [get_ports {{{' '.join(data)}}}]")
        self.session.run("set_case_analysis 1 [get_ports rstn]")

    # Every wire is a ladder of equal pi sections, so half a section's capacitance sits at each end.
    def parasitics(self, cases, lengths, rc):
        spef = os.path.join(self.out, "reach.spef")
        with open(spef, "w") as target:
            target.write('*SPEF "IEEE 1481-1998"\n*DESIGN "reach"\n*DATE ""\n*VENDOR ""\n*PROGRAM "reach.py"\n'
                         '*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                         '*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
            for index, (case, length) in enumerate(zip(cases, lengths)):
                resistance_per_um, capacitance_per_um = rc[case["layer"]]
                resistance = resistance_per_um * length / SECTIONS
                capacitance = capacitance_per_um * length / SECTIONS
                nodes = [f"d{index}:{case['pin']}"] + [f"w{index}:{n}" for n in range(1, SECTIONS)] + [f"l{index}:D"]
                target.write(f"*D_NET w{index} {capacitance * SECTIONS:.6f}\n*CONN\n"
                             f"*I {nodes[0]} O\n*I {nodes[-1]} I\n*CAP\n")
                for number, node in enumerate(nodes):
                    share = 0.5 if number in (0, SECTIONS) else 1.0
                    target.write(f"{number + 1} {node} {share * capacitance:.6f}\n")
                target.write("*RES\n")
                for number in range(SECTIONS):
                    target.write(f"{number + 1} {nodes[number]} {nodes[number + 1]} {resistance:.6f}\n")
                target.write("*END\n\n")
        self.session.run(f"read_spef {spef}")

    # Ask for the slew first. An arrival asked for before any delay calculation ends openroad with a
    # segmentation fault, because the timing graph is not built yet.
    def measure(self, index):
        pin = f"[get_pins l{index}/D]"
        slew = float(self.value(f"get_property {pin} slew_max"))
        arrivals = [self.value(f"get_property {pin} arrival_max_{edge}") for edge in ("rise", "fall")]
        if "-INF" in arrivals:
            return None, None
        return slew, max(float(value) for value in arrivals)


def main():
    options = arguments()
    for path in (options.liberty, options.rc, options.tech_lef, options.cell_lef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    rc = layer_rc(options.rc)
    os.makedirs(options.out, exist_ok=True)
    try:
        bench = Bench(options)
        for kind in options.kinds:
            if bench.value(f"llength [get_lib_cells -quiet */{PREFIX}{kind}]") != "1":
                fail(f"no cell {PREFIX}{kind} in {options.liberty}")

        # CASES
        outputs = [(kind, pin) for kind in options.kinds for pin in bench.pins(kind, "output")]
        searches = [dict(kind=kind, pin=pin, layer=layer, limit=limit) for kind, pin in outputs
                    for layer in LAYERS for limit in LIMITS]
        spots = [dict(kind=kind, pin=pin, layer="met2") for kind, pin in outputs]
        bench.build(searches + spots)

        # BISECTION ON LENGTH
        low = [0.0] * len(searches)
        high = [LONGEST] * len(searches)
        bench.parasitics(searches + spots, high + [SPOT_LENGTH] * len(spots), rc)
        for index, case in enumerate(searches):
            slew = bench.measure(index)[0]
            case["reach"] = "const" if slew is None else f">{LONGEST:.0f}" if slew < case["limit"] else None
        for _ in range(STEPS):
            middle = [(a + b) / 2 for a, b in zip(low, high)]
            bench.parasitics(searches + spots, middle + [SPOT_LENGTH] * len(spots), rc)
            for index, case in enumerate(searches):
                slew = bench.measure(index)[0]
                if slew is not None and slew >= case["limit"]:
                    high[index] = middle[index]
                else:
                    low[index] = middle[index]
        for index, case in enumerate(searches):
            case["reach"] = case["reach"] or f"{(low[index] + high[index]) / 2:.0f}"
        for index, case in enumerate(spots):
            case["slew"], case["delay"] = bench.measure(len(searches) + index)
        load_cap = bench.pin_cap("sdfrtp_1", "D")
    except ToolError as error:
        fail(error)

    # REPORT
    header = ["kind", "pin", *[f"{layer}@{limit:.2f}" for layer in LAYERS for limit in LIMITS], "delay150", "slew150"]
    rows = [header]
    for spot in spots:
        row = [spot["kind"], spot["pin"]] + [case["reach"] for case in searches
                                               if (case["kind"], case["pin"]) == (spot["kind"], spot["pin"])]
        row += ["-", "-"] if spot["slew"] is None else [f"{spot['delay']:.3f}", f"{spot['slew']:.3f}"]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = [f"Liberty {options.liberty}", f"Wire RC {options.rc}"]
    lines += [f"  {layer}: {rc[layer][0]:.4f} ohm/um, {rc[layer][1]:.4f} fF/um" for layer in LAYERS]
    lines += [f"Load sdfrtp_1 D {load_cap:.4f} fF, input slew {INPUT_SLEW} ns, {SECTIONS} pi sections a wire",
              "Reach is the wire length in um at which the slew at the load reaches the limit in ns.",
              f"Delay and slew in ns at {SPOT_LENGTH:.0f} um of met2, the worst over every input and edge.",
              "A const output has no timing arc in the library.", ""]
    lines += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "reach.rpt"), "w") as target:
        target.write(text)
    print(text, end="")


main()

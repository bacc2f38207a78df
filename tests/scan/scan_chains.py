import argparse
import re
import sys
from collections import defaultdict

CELL = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(r"__s(e)?df")
LATCH = re.compile(r"__dlx")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
OUTPUTS = {"Q": False, "Q_N": True, "X": False, "Y": True}


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            assign = ASSIGN.match(statement)
            if assign:
                self.add(f"assign:{assign.group(1)}", "buf", {"A": assign.group(2), "X": assign.group(1)})
                continue
            instance = INSTANCE.match(statement)
            if instance is None or not instance.group(1).startswith(CELL):
                continue
            master, name, connections = instance.groups()
            self.add(name, master, {pin: net for pin, net in PIN.findall(connections) if net})

    def add(self, name, master, pins):
        self.master[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                self.loads[net].append((name, pin))

    def passes(self, name):
        """A single-input buffer or inverter, which a chain may pass through."""
        return set(self.pins[name]) in ({"A", "X"}, {"A", "Y"})

    def outputs(self, name):
        return [(net, OUTPUTS[pin]) for pin, net in self.pins[name].items() if pin in OUTPUTS]

    def next_stages(self, starts, ports):
        """Every scan input, lockup latch or scan output reached from the nets through buffers and inverters."""
        stages, frontier, seen = [], list(starts), set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                stages.append(("port", net, inverted))
            for name, pin in self.loads[net]:
                master = self.master[name]
                if pin == "SCD" and SCAN_FLOP.search(master):
                    stages.append(("flop", name, inverted))
                elif pin == "D" and LATCH.search(master):
                    stages.append(("latch", name, inverted))
                elif pin == "A" and self.passes(name):
                    frontier.extend((output, inverted ^ flip) for output, flip in self.outputs(name))
        return stages


def trace(netlist, chain, ports, chained):
    """Walks one chain from its scan input; returns its length or None, and a line for the log."""
    starts = [(f"scan_in[{chain}]", False)]
    flops = latches = 0
    while True:
        stages = netlist.next_stages(starts, ports)
        if len(stages) != 1:
            where = f"after {flops} flops at net {starts[0][0] if starts else 'none'}"
            if not stages:
                return None, f"chain {chain}: broken {where}, nothing follows"
            names = ", ".join(name for _, name, _ in stages[:4])
            return None, f"chain {chain}: forks {where} into {len(stages)} stages ({names})"
        kind, name, inverted = stages[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"chain {chain}: ends at {name} after {flops} flops"
            polarity = "inverting" if inverted else "non-inverting"
            return flops, f"chain {chain}: {flops} flops, {latches} lockup latches, {polarity}"
        if name in chained:
            return None, f"chain {chain}: reaches {name} a second time"
        chained.add(name)
        if kind == "flop":
            flops += 1
        else:
            latches += 1
        starts = [(net, inverted ^ flip) for net, flip in netlist.outputs(name)]


def main():
    parser = argparse.ArgumentParser(description="Count the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True, help="file for the lengths, as simulator plusargs")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    ports = {f"scan_out[{chain}]" for chain in range(args.chains)}
    chained = set()
    plusargs = []
    for chain in range(args.chains):
        length, line = trace(netlist, chain, ports, chained)
        print(line)
        if length is not None:
            plusargs.append(f"+scan_length_{chain}={length}")

    flops = [name for name, master in netlist.master.items() if SCAN_FLOP.search(master)]
    unchained = [name for name in flops if name not in chained]
    print(f"{len(flops)} scan flops, {len(unchained)} on no chain")
    for name in unchained[:10]:
        print(f"  on no chain: {name}")
    plusargs.append(f"+scan_unchained={len(unchained)}")

    with open(args.plusargs, "w") as output:
        output.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    sys.exit(main())

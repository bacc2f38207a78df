import os
import re

from openroad import Design, Tech


class ToolError(Exception):
    pass


class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    # A Tcl error that reaches evalTclString ends openroad with a segmentation fault, so every
    # command runs inside catch and its message comes back as a Python exception.
    def run(self, command):
        if self.design.evalTclString(f"catch {{{command}}} ::session_message") != "0":
            raise ToolError(f"{command.strip()}: {self.design.evalTclString('set ::session_message')}")

    def capture(self, command):
        self.design.evalTclString("sta::redirect_string_begin")
        code = self.design.evalTclString(f"catch {{{command}}} ::session_message")
        text = self.design.evalTclString("sta::redirect_string_end")
        if code != "0":
            raise ToolError(f"{command.strip()}: {self.design.evalTclString('set ::session_message')}")
        return text

    # Cell libraries of further corners are read after the DEF. Read before it, each raises ORD-2056
    # for every cell, which only marks them dont-use.
    def read_layout(self, def_file, liberty_files, corner_files=()):
        if not os.path.isfile(def_file):
            raise ToolError(f"no layout at {def_file}")
        for lef in [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_FLOW_LEFS"].split()]:
            self.run(f"read_lef {lef}")
        for liberty in liberty_files:
            self.run(f"read_liberty {liberty}")
        self.run(f"read_def {def_file}")
        for liberty in corner_files:
            self.run(f"read_liberty {liberty}")

    def extract(self, rules, spef):
        self.run(f"extract_parasitics -ext_model_file {rules}")
        self.run(f"write_spef {spef}")

    def macro_names(self):
        return sorted(inst.getName() for inst in self.design.getBlock().getInsts() if inst.getMaster().isBlock())


def library_name(liberty_file):
    with open(liberty_file) as source:
        found = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)", source.read(4096), re.M)
    if not found:
        raise ToolError(f"no library name in {liberty_file}")
    return found.group(1)

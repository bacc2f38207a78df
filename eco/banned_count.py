#!/usr/bin/env python3
"""Counts the instances of banned cells in a netlist or the components of a DEF."""
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist (.v) or layout (.def)")
parser.add_argument("--banned", required=True, help="file of banned cell names, one a line")
options = parser.parse_args()

banned = {line.strip() for line in open(options.banned) if line.strip()}
if not banned:
    sys.exit(f"FAIL no banned cells in {options.banned}")
if not os.path.isfile(options.netlist):
    sys.exit(f"FAIL no file {options.netlist}")
text = open(options.netlist).read()

if options.netlist.endswith(".def"):
    if not re.search(r"^DESIGN bormio_cmp ;", text, re.M):
        sys.exit(f"FAIL no design bormio_cmp in {options.netlist}")
    start = re.search(r"^COMPONENTS \d+ ;$", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end()) if start else -1
    if end < 0:
        sys.exit(f"FAIL no COMPONENTS section in {options.netlist}")
    # Every component of the layout, as "- name master" at the start of a line
    instances = re.findall(r"^\s*-\s+\S+\s+(sky130_\w+)", text[start.end():end], re.M)
else:
    if not re.search(r"^module bormio_cmp\b", text, re.M):
        sys.exit(f"FAIL no module bormio_cmp in {options.netlist}")
    # Every cell instance of the flat netlist, as "master name (" at the start of a line
    instances = re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M)
if not instances:
    sys.exit(f"FAIL no cell instances in {options.netlist}")
found = collections.Counter(master for master in instances if master in banned)

print(f"banned instances in {options.netlist}: {sum(found.values())} of {len(instances)} cells")
for master, count in sorted(found.items()):
    print(f"  {master:36s} {count}")
if found:
    print(f"FAIL {sum(found.values())} banned instances")
    sys.exit(1)
print("PASS no banned instance")

#!/usr/bin/env python3
"""Writes a copy of a placed DEF with every placed standard cell pushed into the west quarter of the die."""
import re
import sys

SQUEEZE = 0.25

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
left = int(die.group(1))
placed = re.compile(r"^(    - \S+ sky130_fd_sc_hd__\S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \) \S+)", re.M)
moved = 0


def squeeze(match):
    global moved
    moved += 1
    return f"{match.group(1)}{left + int((int(match.group(2)) - left) * SQUEEZE)}{match.group(3)}"


text = placed.sub(squeeze, text)
if moved == 0:
    sys.exit("no placed standard cells found")
open(target, "w").write(text)
print(f"moved {moved} cells into the west {100 * SQUEEZE:.0f}% of the die")

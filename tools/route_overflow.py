#!/usr/bin/env python3
"""Reads the global routes' overflow from the layout tool's stage logs and writes it as a plain report."""
import re
import sys
from pathlib import Path

# laypnr prints one GRT-9010 line for each full global route that ends above the adjusted capacity,
# and stops the stage (no -allow_congestion is given) when a route ends above the full capacity.
EDGES = re.compile(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$")
FREE = "all have free tracks."

report, logs = Path(sys.argv[1]), [Path(name) for name in sys.argv[2:]]
lines = []
errors = []
for log in logs:
    if not log.exists():
        errors.append(f"no log {log}")
        continue
    text = log.read_text()
    if "global_route" not in text and "GRT-" not in text:
        errors.append(f"{log} holds no global route")
    for line in text.splitlines():
        if "GRT-9010" not in line:
            continue
        found = EDGES.match(line)
        if not found:
            errors.append(f"unparsed line in {log}: {line}")
        elif found.group(3) != FREE:
            lines.append(f"{log.name} full_capacity_overflow 1 edges {found.group(1)} tracks {found.group(2)}")
        else:
            lines.append(f"{log.name} full_capacity_overflow 0 adjusted_edges {found.group(1)} tracks {found.group(2)}")
for script in Path("flow").glob("*.tcl"):
    if "-allow_congestion" in script.read_text():
        errors.append(f"{script} accepts a congested route")
lines += [f"error {message}" for message in errors]
report.write_text("\n".join(lines) + "\n")
print(report.read_text(), end="")
sys.exit(1 if errors else 0)

import argparse
import csv
import re

# The spare flops' chain neighbours, whose scan input a spare now drives, are the [frozen] logic
# exceptions of the spare base. This writes them into the configuration's except list from the
# table that spare/islands.py leaves, or with --check fails when the list there differs.
parser = argparse.ArgumentParser()
parser.add_argument("table", help="islands.csv of spare/islands.py")
parser.add_argument("config", help="signoff/bormio_cmp_spare.toml")
parser.add_argument("--check", action="store_true")
options = parser.parse_args()

with open(options.table) as source:
    names = sorted(row["before"].replace("\\", "").split("$")[0] for row in csv.DictReader(source))
if not names:
    raise SystemExit(f"FAIL no chain neighbours in {options.table}")

lines, line = [], "   "
for name in ['"spare_*"'] + [f'"{name}"' for name in names]:
    if len(line) + len(name) + 2 > 100:
        lines.append(line.rstrip())
        line = "   "
    line += f" {name},"
lines.append(line.rstrip().rstrip(","))
block = "except = [\n" + "\n".join(lines) + "\n]"

with open(options.config) as source:
    text = source.read()
found = re.search(r"^except = \[\n.*?\n\]", text, re.S | re.M)
if not found:
    raise SystemExit(f"FAIL no except list in {options.config}")
if options.check:
    if found.group(0) != block:
        raise SystemExit(f"FAIL the except list of {options.config} is not the one that {options.table} gives")
    print(f"{len(names)} chain neighbours listed")
else:
    with open(options.config, "w") as out:
        out.write(text[:found.start()] + block + text[found.end():])
    print(f"{len(names)} chain neighbours written")

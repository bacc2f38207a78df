import argparse
import collections
import re

# A copy of a layout's DEF for the picture alone, with a region drawn around each island of spare
# cells, so that the islands show at a whole-die scale.
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=int, default=10000, help="database units around each island")
options = parser.parse_args()

with open(options.def_file) as source:
    text = source.read()
boxes = collections.defaultdict(lambda: [1 << 60, 1 << 60, -1, -1])
for island, x, y in re.findall(r"^\s*- (spare_\d+)_\S+ \S+ .*?\+ PLACED \( (\d+) (\d+) \)", text, re.M):
    box = boxes[island]
    box[0], box[1] = min(box[0], int(x)), min(box[1], int(y))
    box[2], box[3] = max(box[2], int(x)), max(box[3], int(y))
if not boxes:
    raise SystemExit(f"FAIL no spare cells in {options.def_file}")

lines = [f"REGIONS {len(boxes)} ;"]
for island, (x0, y0, x1, y1) in sorted(boxes.items()):
    m = options.margin
    lines.append(f"    - {island} ( {x0 - m} {y0 - m} ) ( {x1 + m} {y1 + m} ) ;")
lines.append("END REGIONS\n")
found = re.search(r"^COMPONENTS ", text, re.M)
with open(options.out, "w") as out:
    out.write(text[:found.start()] + "\n".join(lines) + "\n" + text[found.start():])
print(f"{len(boxes)} islands drawn")

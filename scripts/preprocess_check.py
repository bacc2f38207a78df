#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# The units that the fast grade must leave as they are.
UNCHANGED = [
    "rtl/bormio_cmp.sv",
    "rtl/cmp_strip_fetch.sv",
    "rtl/cmp_axi_master.sv",
    "rtl/cmp_regs.sv",
    "rtl/cmp_apb_bridge.sv",
    "rtl/cmp_sense_buf.sv",
    "rtl/cmp_sram_256x32.sv",
    "rtl/cmp_sram_512x32.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_sync.sv",
    "rtl/cmp_reset_sync.sv",
]

LINE_MARK = re.compile(r'^\s*`line\s+(\d+)\s+"([^"]*)"\s+([0-2])\s*$')


class CheckError(Exception):
    pass


def load_design(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    for key in ("files", "defines"):
        if not isinstance(design.get(key), list):
            raise CheckError(f"{path} has no list '{key}'")
    return design


def located(name, rtl_dir):
    if rtl_dir is not None and name.startswith("rtl/"):
        return str(Path(rtl_dir) / name[len("rtl/"):])
    return name


def preprocess(design, rtl_dir, preprocessor):
    """Preprocess a design's files as one compilation unit, so that a macro defined in one
    file reaches the files after it, and split the text back by listed file."""
    paths = [located(name, rtl_dir) for name in design["files"]]
    for name, path in zip(design["files"], paths):
        if not Path(path).is_file():
            raise CheckError(f"missing file {name} ({path})")
    command = preprocessor.split() + ["-E"]
    command += [f"-D{define}" for define in design["defines"]]
    command += [f"-I{located(folder, rtl_dir)}" for folder in design.get("inc", [])]
    command += paths
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"preprocessor did not run: {error}")
    if result.returncode != 0:
        raise CheckError(f"preprocessor failed ({result.returncode}):\n{result.stderr.strip()}")

    # Text from an included file belongs to the listed file that included it.
    owner_of = {str(Path(path)): name for name, path in zip(design["files"], paths)}
    text = {name: [] for name in design["files"]}
    owner = None
    source = None
    line = 0
    for output_line in result.stdout.splitlines():
        mark = LINE_MARK.match(output_line)
        if mark:
            line = int(mark.group(1))
            source = mark.group(2)
            if str(Path(source)) in owner_of and mark.group(3) == "1":
                owner = owner_of[str(Path(source))]
            continue
        if owner is None:
            if output_line.strip():
                raise CheckError(f"preprocessor text before any file mark: {output_line!r}")
            continue
        if output_line.strip():
            text[owner].append((source, line, output_line.rstrip()))
        line += 1
    return text


def first_difference(left, right):
    for index in range(max(len(left), len(right))):
        a = left[index] if index < len(left) else None
        b = right[index] if index < len(right) else None
        if a is None or b is None or a[2] != b[2]:
            return a, b
    return None


def describe(entry, label):
    if entry is None:
        return f"{label}: end of text"
    source, line, content = entry
    return f"{label} {source}:{line}: {content.strip()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="design_metal.json")
    parser.add_argument("--candidate", default="design_fast.json")
    parser.add_argument("--rtl-dir", help="folder that stands in for rtl/")
    parser.add_argument("--preprocessor", default="verilator",
                        help="command that takes -E, -D, -I and files and marks files with `line")
    parser.add_argument("files", nargs="*", default=UNCHANGED)
    args = parser.parse_args()

    failed = False
    try:
        reference = load_design(args.reference)
        candidate = load_design(args.candidate)
        print(f"reference {args.reference}: defines {' '.join(reference['defines']) or '(none)'}")
        print(f"candidate {args.candidate}: defines {' '.join(candidate['defines']) or '(none)'}")
        reference_text = preprocess(reference, args.rtl_dir, args.preprocessor)
        candidate_text = preprocess(candidate, args.rtl_dir, args.preprocessor)
    except CheckError as error:
        print(f"ERROR {error}")
        print("PREPROCESS FAIL")
        return 1

    for name in args.files:
        if name not in reference_text or name not in candidate_text:
            where = args.reference if name not in reference_text else args.candidate
            print(f"MISSING {name}: not in the file list of {where}")
            failed = True
            continue
        if not reference_text[name]:
            print(f"EMPTY {name}: no text after preprocessing")
            failed = True
            continue
        difference = first_difference(reference_text[name], candidate_text[name])
        if difference is None:
            print(f"same {name}")
        else:
            failed = True
            print(f"DIFFERENT {name}: {describe(difference[0], Path(args.reference).stem)}"
                  f" | {describe(difference[1], Path(args.candidate).stem)}")

    print("PREPROCESS FAIL" if failed else "PREPROCESS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import hashlib
import os
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
BANNED_FAMILIES = [
    ("dlygate", re.compile(r"dlygate")),
    ("dlymetal", re.compile(r"dlymetal")),
    ("drive 16", re.compile(r"(?!lpflow_).*_16$")),
    ("drive 16 lpflow", re.compile(r"lpflow_.*_16$")),
]
STAND_IN_FAMILY = re.compile(r"clkdlybuf4s")

LAYER_FACTORS = {"li1": 1.0, "met1": 1.12, "met2": 1.12, "met3": 1.12, "met4": 1.08, "met5": 1.08}

# Every table under Metal N, UNDER and OVERUNDER included, gives the capacitance of a wire on
# layer N to what surrounds it, so it takes the factor of layer N whatever the neighbour layer is.
SCALED_KINDS = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
RULE_KINDS = SCALED_KINDS | {"RESOVER"}
RULE_HEADER = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d. ]+|DensityModel 0")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")


class KitError(Exception):
    pass


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def write_lines(path, lines, written):
    with open(path, "w") as output:
        output.write("".join(line + "\n" for line in lines))
    written.append(path)


# CELL LISTS

def liberty_cells(path):
    with open(path) as source:
        names = re.findall(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', source.read(), re.M)
    if not names:
        raise KitError(f"no cells in {path}")
    return set(names)


def cell_lists(libraries, output, written):
    reference = liberty_cells(libraries[0])
    for path in libraries[1:]:
        cells = liberty_cells(path)
        if cells != reference:
            raise KitError(f"{path} differs from {libraries[0]} in {sorted(cells ^ reference)}")

    banned = {}
    for cell in sorted(reference):
        if not cell.startswith(CELL_PREFIX):
            raise KitError(f"cell {cell} lacks the {CELL_PREFIX} prefix")
        name = cell[len(CELL_PREFIX):]
        for family, pattern in BANNED_FAMILIES:
            if pattern.match(name):
                banned.setdefault(family, []).append(cell)
                break
    stand_ins = sorted(cell for cell in reference if STAND_IN_FAMILY.match(cell[len(CELL_PREFIX):]))
    for family, _ in BANNED_FAMILIES:
        if not banned.get(family):
            raise KitError(f"no {family} cells in {libraries[0]}")
    if not stand_ins:
        raise KitError(f"no clkdlybuf4s cells in {libraries[0]}")

    banned_cells = sorted(cell for cells in banned.values() for cell in cells)
    dont_use = sorted(banned_cells + stand_ins)
    write_lines(os.path.join(output, "banned_cells.txt"), banned_cells, written)
    write_lines(os.path.join(output, "dont_use.txt"), dont_use, written)
    write_lines(os.path.join(output, "dont_use.tcl"),
                ["set KIT_ECO_DONT_USE {"] + [f"  {cell}" for cell in dont_use] + ["}"], written)

    print(f"{len(reference)} cells in each of {', '.join(os.path.basename(path) for path in libraries)}")
    for family, _ in BANNED_FAMILIES:
        print(f"banned {family:16} {len(banned[family]):3}")
    print(f"banned {'total':16} {len(banned_cells):3}")
    print(f"dont-use with clkdlybuf4s {len(dont_use):3}")


# ROUTING LAYERS

def routing_layers(tech_lef):
    layers = []
    name = kind = width = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name, kind, width = words[1], None, None
            elif name and words[:1] == ["TYPE"]:
                kind = words[1]
            elif name and words[:1] == ["WIDTH"] and width is None:
                width = float(words[1])
            elif name and words == ["END", name]:
                if kind == "ROUTING":
                    if width is None:
                        raise KitError(f"routing layer {name} has no WIDTH in {tech_lef}")
                    layers.append((name, width))
                name = None
    if [layer for layer, _ in layers] != list(LAYER_FACTORS):
        raise KitError(f"routing layers {[layer for layer, _ in layers]} in {tech_lef}, expected {list(LAYER_FACTORS)}")
    return layers


# OPENRCX RULES
# A file is read as header lines, then families (Metal N KIND with its WIDTH table), each holding
# tables (Metal N OVER a, UNDER b, OVER a UNDER b ...) of DIST blocks. A row is
# distance, coupling, fringe, resistance. Any other line stops the script.

def parse_rules(path):
    with open(path) as source:
        lines = source.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    items = []
    tables = []
    family = table = block = None
    layer_count = None

    def error(number, message):
        raise KitError(f"{path}:{number + 1}: {message}: {lines[number]!r}")

    for number, line in enumerate(lines):
        words = line.split()
        if block is not None:
            if line == "END DIST":
                if len(block["rows"]) != block["count"]:
                    error(number, f"{len(block['rows'])} rows where DIST count is {block['count']}")
                items.append(("text", line))
                block = None
            elif ROW.fullmatch(line.strip()):
                if len(block["rows"]) == block["count"]:
                    error(number, "more rows than DIST count")
                block["rows"].append(line)
                items.append(("row", line, block))
            else:
                error(number, "not a row of four numbers")
            continue

        if not words:
            items.append(("text", line))
        elif family is None and RULE_HEADER.fullmatch(" ".join(words)):
            if words[0] == "LayerCount":
                layer_count = int(words[1])
            items.append(("text", line))
        elif words[0] == "Metal" and len(words) == 3 and words[2] in RULE_KINDS:
            family = {"metal": int(words[1]), "kind": words[2], "widths": None}
            table = None
            items.append(("text", line))
        elif words[:2] == ["WIDTH", "Table"] and family and family["widths"] is None:
            found = re.fullmatch(rf"WIDTH Table (\d+) entries:((?: +{NUMBER})*) *", line)
            if not found or len(found.group(2).split()) != int(found.group(1)):
                error(number, "bad WIDTH table")
            family["widths"] = [float(value) for value in found.group(2).split()]
            items.append(("text", line))
        elif words[0] == "Metal" and family and family["widths"] is not None:
            metal = int(words[1]) if words[1].isdigit() else None
            if family["kind"] == "OVERUNDER":
                shape = len(words) == 6 and words[2] == "OVER" and words[4] == "UNDER"
            else:
                shape = len(words) == 4 and words[2] == family["kind"]
            if metal != family["metal"] or not shape or not all(word.isdigit() for word in words[3::2]):
                error(number, f"not a table of Metal {family['metal']} {family['kind']}")
            table = {"metal": metal, "kind": family["kind"], "name": " ".join(words), "blocks": []}
            tables.append(table)
            items.append(("text", line))
        elif words[:2] == ["DIST", "count"] and table:
            found = re.fullmatch(rf"DIST count (\d+) width ({NUMBER})", line.strip())
            if not found or float(found.group(2)) not in family["widths"]:
                error(number, "bad DIST header")
            block = {"count": int(found.group(1)), "width": float(found.group(2)), "rows": [], "table": table}
            table["blocks"].append(block)
            items.append(("text", line))
        elif line == "END DensityModel 0" and family:
            items.append(("text", line))
            family = table = None
        else:
            error(number, "not part of the rule format")
    if block is not None:
        raise KitError(f"{path}: ends inside a DIST block")
    if layer_count is None or not tables:
        raise KitError(f"{path}: no LayerCount or no tables")
    return {"items": items, "tables": tables, "layer_count": layer_count}


def layer_map(rules, path, layers):
    if rules["layer_count"] != len(layers):
        raise KitError(f"{path}: LayerCount {rules['layer_count']}, the tech LEF has {len(layers)} routing layers")
    names = {}
    for table in rules["tables"]:
        layer, width = layers[table["metal"] - 1]
        for block in table["blocks"]:
            if abs(block["width"] - width) > 1e-6:
                raise KitError(f"{path}: {table['name']} width {block['width']} is not the {width} of {layer}")
        names[table["metal"]] = layer
    return names


def scale_row(line, factor):
    distance, coupling, fringe, resistance = ROW.fullmatch(line.strip()).groups()
    return f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}"


def scale_rules(source, target, layers, written):
    rules = parse_rules(source)
    names = layer_map(rules, source, layers)
    lines = []
    for item in rules["items"]:
        if item[0] == "row" and item[2]["table"]["kind"] in SCALED_KINDS:
            factor = LAYER_FACTORS[names[item[2]["table"]["metal"]]]
            lines.append(item[1] if factor == 1.0 else scale_row(item[1], factor))
        else:
            lines.append(item[1])
    write_lines(target, lines, written)

    # Read back the copy and hold every row against its original.
    copy = parse_rules(target)
    if [item[1] for item in copy["items"] if item[0] == "text"] != [item[1] for item in rules["items"] if item[0] == "text"]:
        raise KitError(f"{target}: structure differs from {source}")
    checked = scaled = 0
    for old, new in zip((item for item in rules["items"] if item[0] == "row"), (item for item in copy["items"] if item[0] == "row")):
        table = old[2]["table"]
        factor = LAYER_FACTORS[names[table["metal"]]] if table["kind"] in SCALED_KINDS else 1.0
        before = [float(value) for value in old[1].split()]
        after = [float(value) for value in new[1].split()]
        expected = [before[0], before[1] * factor, before[2] * factor, before[3]]
        if any(abs(value - goal) > 1e-5 * abs(goal) for value, goal in zip(after, expected)):
            raise KitError(f"{target}: {table['name']} row {new[1]!r} is not {factor} x {old[1]!r}")
        checked += 1
        scaled += factor != 1.0

    summary = ", ".join(f"{metal}={names[metal]} x{LAYER_FACTORS[names[metal]]:g}" for metal in sorted(names))
    print(f"{os.path.basename(target)}: {checked} rows, {scaled} scaled, layers {summary}")


# LAYER RC OF THE ESTIMATES

def scale_layer_rc(source, target, written):
    lines = []
    seen = set()
    with open(source) as original:
        for number, line in enumerate(original.read().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "set_wire_rc":
                lines.append(line)
                continue
            if words[0] != "set_layer_rc" or len(words) % 2 == 0:
                raise KitError(f"{source}:{number}: not a set_layer_rc line: {line!r}")
            options = dict(zip(words[1::2], words[2::2]))
            if len(options) != len(words) // 2 or not options.keys() <= {"-layer", "-via", "-capacitance", "-resistance"}:
                raise KitError(f"{source}:{number}: unknown options: {line!r}")
            if "-via" in options:
                if "-capacitance" in options or "-layer" in options:
                    raise KitError(f"{source}:{number}: via with a capacitance or a layer: {line!r}")
                lines.append(line)
                continue
            layer = options.get("-layer")
            if layer not in LAYER_FACTORS or "-capacitance" not in options or layer in seen:
                raise KitError(f"{source}:{number}: unexpected layer line: {line!r}")
            seen.add(layer)
            if LAYER_FACTORS[layer] == 1.0:
                lines.append(line)
                continue
            value = float(options["-capacitance"])
            options["-capacitance"] = f"{value * LAYER_FACTORS[layer]:.6g}"
            lines.append("set_layer_rc " + " ".join(f"{key} {text}" for key, text in options.items()))
            print(f"{os.path.basename(target)}: {layer} capacitance {value:g} -> {options['-capacitance']} pF/um")
    if seen != set(LAYER_FACTORS):
        raise KitError(f"{source}: no capacitance for {sorted(set(LAYER_FACTORS) - seen)}")
    write_lines(target, lines, written)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    options = parser.parse_args()
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            raise KitError(f"{variable} is not set")
    pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    library_dir = os.path.join(pdk, "libs.ref", "sky130_fd_sc_hd", "lib")
    libraries = [os.path.join(library_dir, f"sky130_fd_sc_hd__{corner}.lib")
                 for corner in ("tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95")]
    tech_lef = os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef")
    rules = {corner: os.path.join(pdk, "libs.tech", "openlane", f"rules.openrcx.sky130A.{corner}.calibre")
             for corner in ("min", "nom", "max")}
    patterns = os.path.join(platform, "rcx_patterns.rules")
    layer_rc = os.path.join(platform, "setRC.tcl")
    inputs = [os.path.abspath(__file__), *libraries, tech_lef, *rules.values(), patterns, layer_rc]
    for path in inputs:
        if not os.path.isfile(path):
            raise KitError(f"missing input {path}")

    os.makedirs(options.output, exist_ok=True)
    written = []
    cell_lists(libraries, options.output, written)

    layers = routing_layers(tech_lef)
    for corner, path in rules.items():
        scale_rules(path, os.path.join(options.output, f"rules.openrcx.sky130A.{corner}.kit_eco.calibre"), layers, written)
    scale_rules(patterns, os.path.join(options.output, "rcx_patterns.kit_eco.rules"), layers, written)
    scale_layer_rc(layer_rc, os.path.join(options.output, "setRC.kit_eco.tcl"), written)

    manifest = os.path.join(options.output, "manifest.txt")
    lines = [f"input  {sha256(path)}  {path}" for path in inputs]
    lines += [f"output {sha256(path)}  {path}" for path in written]
    write_lines(manifest, lines, [])
    print(f"{len(written)} files and manifest.txt written to {options.output}")


try:
    main()
except (KitError, OSError, ValueError) as error:
    print(f"ERROR {error}", file=sys.stderr)
    sys.exit(1)

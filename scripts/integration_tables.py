import argparse
import os
import re
import statistics
import sys

INTERFACES = [
    (r"mesh_([nesw])_rx_", "mesh link {}, receive"),
    (r"mesh_([nesw])_tx_", "mesh link {}, transmit"),
    (r"ring_in_", "ring in"),
    (r"ring_out_", "ring out"),
    (r"scan_in\[", "scan in"),
    (r"scan_out\[", "scan out"),
]
GLOBAL = "clocks, resets, test controls"


class ParseError(Exception):
    pass


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ParseError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not use or not shapes:
            raise ParseError(f"{path}: pin {name} lacks a direction, a use or a shape")
        pins[name] = (direction.group(1), use.group(1), shapes)
    if not pins:
        raise ParseError(f"{path}: no pins")
    return width, height, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if y1 >= height:
        return "N"
    if y0 <= 0:
        return "S"
    if x1 >= width:
        return "E"
    if x0 <= 0:
        return "W"
    return "area"


def interface_of(name):
    for pattern, label in INTERFACES:
        match = re.match(pattern, name)
        if match:
            return label.format(*(group.upper() for group in match.groups()))
    return GLOBAL


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_rows(width, height, pins):
    groups = {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            raise ParseError(f"pin {name} has {len(shapes)} shapes")
        shape = shapes[0]
        key = (interface_of(name), edge_of(shape, width, height))
        groups.setdefault(key, []).append((name, direction, shape))
    rows = []
    for (interface, edge), members in sorted(groups.items(), key=lambda item: (item[0][0] == GLOBAL, item[0])):
        along = 1 if edge in ("N", "S", "area") else 2
        centres = sorted((shape[along] + shape[along + 2]) / 2 for _, _, shape in members)
        sizes = {round(shape[along + 2] - shape[along], 3) for _, _, shape in members}
        layers = {shape[0] for _, _, shape in members}
        inputs = sum(1 for _, direction, _ in members if direction == "INPUT")
        outputs = sum(1 for _, direction, _ in members if direction == "OUTPUT")
        names = sorted({base_name(name) for name, _, _ in members})
        pitch = statistics.median(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0
        axis = "x" if along == 1 else "y"
        rows.append([
            interface,
            ", ".join(f"``{name}``" for name in names),
            f"{inputs} in, {outputs} out",
            edge,
            "/".join(sorted(layers)),
            "/".join(f"{size:.3f}" for size in sorted(sizes)),
            f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}",
            f"{pitch:.3f}",
        ])
    return rows


def supply_rows(pins):
    rows = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = {}
        for shape in shapes:
            layers.setdefault(shape[0], []).append(shape)
        for layer, boxes in sorted(layers.items()):
            widths = sorted({round(min(b[3] - b[1], b[4] - b[2]), 3) for b in boxes})
            rows.append([name, layer, str(len(boxes)), "/".join(f"{w:.3f}" for w in widths)])
    return rows


def read_clock_paths(path):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not unit:
        raise ParseError(f"{path}: no time_unit")
    found = {}
    for pin in re.finditer(r'pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", timing.group(1))
            if not kind:
                continue
            for edge in ("rise", "fall"):
                value = re.search(rf'cell_{edge}\(scalar\)\s*\{{\s*values\("([\d.]+)"\)', timing.group(1))
                if not value:
                    raise ParseError(f"{path}: pin {pin.group(1)} has no scalar cell_{edge} in its clock tree path")
                found[(pin.group(1), kind.group(1), edge)] = float(value.group(1))
    if not found:
        raise ParseError(f"{path}: no clock tree paths")
    return unit.group(1), found


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def read_mbist(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split(",") if lines else []
    needed = ["ring_register", "ring_address", "bit", "pe", "bank", "instance", "orientation",
              "x_min_um", "y_min_um", "x_max_um", "y_max_um"]
    if any(name not in header for name in needed):
        raise ParseError(f"{path}: header lacks {[name for name in needed if name not in header]}")
    rows = []
    for line in lines[1:]:
        values = line.split(",")
        fields = dict(zip(header, values))
        if len(values) != len(header):
            raise ParseError(f"{path}: cannot read line {line}")
        rows.append([fields["pe"], fields["bank"], f"``{fields['instance']}``",
                     f"``{fields['ring_register']}`` ({fields['ring_address']}) bit {fields['bit']}",
                     fields["orientation"],
                     f"{fields['x_min_um']}, {fields['y_min_um']} to {fields['x_max_um']}, {fields['y_max_um']}"])
    if len(rows) != 48:
        raise ParseError(f"{path}: {len(rows)} macros, not 48")
    return rows


def write(path, sources, body):
    names = ", ".join(os.path.basename(source) for source in sources)
    header = [f".. Generated by scripts/integration_tables.py from {names};",
              ".. make integration-tables rewrites it.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(header + body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--mbist", required=True)
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--clocks-out", required=True)
    parser.add_argument("--mbist-out", required=True)
    arguments = parser.parse_args()
    try:
        width, height, pins = read_lef(arguments.lef)
        rows = pin_rows(width, height, pins)
        supplies = supply_rows(pins)
        corners = []
        for corner, path in zip(("SS", "TT", "FF"), arguments.lib):
            unit, paths = read_clock_paths(path)
            corners.append((corner, unit, paths))
        macros = read_mbist(arguments.mbist)
    except (OSError, ParseError) as error:
        print(f"FAIL {error}")
        return 1

    clock_rows = []
    for corner, unit, paths in corners:
        for clock in sorted({key[0] for key in paths}):
            clock_rows.append([clock, corner] + [
                f"{paths[(clock, kind, edge)]:.1f}" if (clock, kind, edge) in paths else "none"
                for kind in ("min", "max") for edge in ("rise", "fall")])
    units = {unit for _, unit, _ in corners}
    if len(units) != 1:
        print(f"FAIL the three views use time units {sorted(units)}")
        return 1

    write(arguments.pins_out, [arguments.lef], [
        f"Die {width:.3f} x {height:.3f} um. Positions are pin centres in um from the die's lower left corner.",
        "",
        table(["interface", "ports", "pins", "edge", "layer", "width (um)", "centres (um)", "pitch (um)"], rows),
        "The supply pins of the abstract:",
        "",
        table(["net", "layer", "shapes", "width (um)"], supplies),
    ])
    write(arguments.clocks_out, arguments.lib, [
        table([f"clock", "corner", f"min rise ({units.pop()})", "min fall", "max rise", "max fall"], clock_rows),
    ])
    write(arguments.mbist_out, [arguments.mbist], [
        table(["PE", "bank", "macro instance", "fail bit on the ring", "orientation", "place on the die (um)"], macros),
    ])
    print(f"integration_tables: {len(rows)} pin groups, {len(supplies)} supply rows, {len(clock_rows)} clock rows, "
          f"{len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())

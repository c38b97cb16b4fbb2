#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text)
    if not start:
        return None
    end = re.search(r"\n  cell\s*\(", text[start.end():])
    return text[start.start():start.end() + end.start() if end else len(text)]


def pin_body(body, pin):
    match = re.search(r'\n(\s*)pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{(.*?)\n\1\}', body, re.S)
    return match.group(2) if match else None


def driver_limits(kit_libs, wanted):
    """max_capacitance of each (cell, pin) in wanted, from the kit's Liberty files and block views."""
    limits = {}
    for path in kit_libs:
        text = read_text(path)
        for cell, pin in wanted:
            if (cell, pin) in limits:
                continue
            body = cell_body(text, cell)
            pin_text = pin_body(body, pin) if body else None
            if pin_text is None:
                continue
            limit = re.search(r"max_capacitance\s*:\s*([0-9.]+)", pin_text)
            if limit:
                limits[(cell, pin)] = float(limit.group(1))
    return limits


def block_insertion(libs):
    """{(cell, pin, min|max, rise|fall): ps} from the clock_tree_path arcs of block views."""
    found = {}
    for path in libs:
        text = read_text(path)
        cell = re.search(r'\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text)
        if not cell:
            continue
        for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
            for side, rise, fall in re.findall(
                    r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);"
                    r"\s*\}\s*cell_fall\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);", body):
                found[(cell.group(1), pin, side, "rise")] = float(rise)
                found[(cell.group(1), pin, side, "fall")] = float(fall)
    return found


def clock_insertion(sinks_path, block_libs):
    """{(clock port, min|max, rise|fall): ps} over the registers and the blocks' own registers."""
    inside = block_insertion(block_libs)
    insertion = {}

    def add(port, edge, side, time):
        key = (port, side, edge)
        pick = min if side == "min" else max
        insertion[key] = pick(time, insertion.get(key, time))

    for line in open(sinks_path):
        fields = line.split()
        if fields and fields[0] == "sink" and len(fields) == 5:
            add(fields[1], fields[2], fields[3], float(fields[4]))
        elif fields and fields[0] == "block" and len(fields) == 8:
            port, edge, side, time, cell, pin, pin_edge = fields[1:]
            key = (cell, pin, side, pin_edge)
            if key not in inside:
                sys.exit(f"FAIL no {side}_clock_tree_path for {cell}/{pin} in {' '.join(block_libs) or 'any block view'}")
            add(port, edge, side, float(time) + inside[key])
        else:
            sys.exit(f"FAIL unparsed line in {sinks_path}: {line.strip()}")
    return insertion


def write_insertion(text, insertion):
    """The clock_tree_path values of each clock pin set from insertion."""
    for (port, side, edge), time in insertion.items():
        pin = re.search(r'\n(    )pin\("' + re.escape(port) + r'"\) \{.*?\n\1\}', text, re.S)
        if not pin:
            sys.exit(f"FAIL no clock pin {port} in the view")
        body = pin.group(0)
        pattern = (r'(timing_type : ' + side + r'_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)'
                   r'("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([-0-9.]+)(")')
        match = re.search(pattern, body)
        if not match:
            sys.exit(f"FAIL no {side}_clock_tree_path for clock pin {port}")
        parts = list(match.groups())
        parts[1 if edge == "rise" else 3] = f"{time:.5f}"
        body = body[:match.start()] + "".join(parts) + body[match.end():]
        text = text[:pin.start()] + body + text[pin.end():]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--kit-libs", nargs="+", required=True)
    parser.add_argument("--area", type=float, required=True)
    parser.add_argument("--sinks")
    parser.add_argument("--block-libs", nargs="*", default=[])
    args = parser.parse_args()

    inputs, outputs = {}, {}
    for line in open(args.pins):
        fields = line.split()
        if fields[0] == "input" and len(fields) == 3:
            inputs[fields[1]] = float(fields[2])
        elif fields[0] == "output" and len(fields) == 5:
            outputs[fields[1]] = (fields[2], fields[3], float(fields[4]))
        else:
            sys.exit(f"FAIL unparsed line in {args.pins}: {line.strip()}")

    limits = driver_limits(args.kit_libs + args.block_libs, {(cell, pin) for cell, pin, _ in outputs.values()})
    missing = sorted({cell + "/" + pin for cell, pin, _ in outputs.values()} - {c + "/" + p for c, p in limits})
    if missing:
        sys.exit(f"FAIL no max_capacitance in the kit for {', '.join(missing)}")

    text = open(args.lib).read()
    text, count = re.subn(r"(\n    area : )[0-9.]+", rf"\g<1>{args.area:.3f}", text, count=1)
    if count != 1:
        sys.exit(f"FAIL no cell area in {args.lib}")

    if args.sinks:
        insertion = clock_insertion(args.sinks, args.block_libs)
        text = write_insertion(text, insertion)
        for (port, side, edge), time in sorted(insertion.items()):
            print(f"view_limits: {port} {side} {edge} {time:.1f} ps")

    written = set()

    def limit_line(match):
        name, direction = match.group(2), match.group(4)
        if direction == "input" and name in inputs:
            written.add(name)
            return match.group(0) + f"\n{match.group(3)}max_transition : {inputs[name]:.1f};"
        if direction == "output" and name in outputs:
            cell, pin, wire = outputs[name]
            written.add(name)
            return match.group(0) + f"\n{match.group(3)}max_capacitance : {limits[(cell, pin)] - wire:.2f};"
        return match.group(0)

    text = re.sub(r'(\n\s*pin\("([^"]+)"\) \{\n(\s*)direction : (input|output);)', limit_line, text)
    left = sorted((set(inputs) | set(outputs)) - written)
    if left:
        sys.exit(f"FAIL {len(left)} pins of the block not found in {args.lib}: {' '.join(left[:5])}")
    with open(args.lib, "w") as handle:
        handle.write(text)
    print(f"view_limits: {args.lib}: {len(inputs)} inputs, {len(outputs)} outputs limited, area {args.area:.3f} um2")


if __name__ == "__main__":
    main()

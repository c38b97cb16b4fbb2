#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def driver_limits(kit_libs, wanted):
    """max_capacitance of each (cell, pin) in wanted, from the kit's Liberty files."""
    limits = {}
    for path in kit_libs:
        text = read_text(path)
        for cell, pin in wanted:
            if (cell, pin) in limits:
                continue
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            match = re.search(r"pin \(" + re.escape(pin) + r"\)\s*\{(.*?)\n    \}", body, re.S)
            if not match:
                continue
            limit = re.search(r"max_capacitance\s*:\s*([0-9.]+)", match.group(1))
            if limit:
                limits[(cell, pin)] = float(limit.group(1))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--kit-libs", nargs="+", required=True)
    parser.add_argument("--area", type=float, required=True)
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

    limits = driver_limits(args.kit_libs, {(cell, pin) for cell, pin, _ in outputs.values()})
    missing = sorted({cell + "/" + pin for cell, pin, _ in outputs.values()} - {c + "/" + p for c, p in limits})
    if missing:
        sys.exit(f"FAIL no max_capacitance in the kit for {', '.join(missing)}")

    text = open(args.lib).read()
    text, count = re.subn(r"(\n    area : )[0-9.]+", rf"\g<1>{args.area:.3f}", text, count=1)
    if count != 1:
        sys.exit(f"FAIL no cell area in {args.lib}")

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

import re
import sys

# The top's drop analysis draws a block's current from the middle of each supply pin shape.
# Pieces of about 5 um, which abut, spread it along the straps as the PE draws it.
PIECE_UM = 5.0
GRID_UM = 0.001


def snap(value):
    return round(value / GRID_UM) * GRID_UM


def main(path):
    lines = open(path).read().splitlines(keepends=True)
    out = []
    pin = layer = None
    cut = 0
    for line in lines:
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if match and pin in ("VDD", "VSS") and layer == "M5":
            indent = match.group(1)
            x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
            pieces = max(1, round((y1 - y0) / PIECE_UM))
            if pieces > 1:
                step = (y1 - y0) / pieces
                for k in range(pieces):
                    low = y0 if k == 0 else snap(y0 + k * step)
                    high = y1 if k == pieces - 1 else snap(y0 + (k + 1) * step)
                    out.append(f"{indent}RECT  {x0:.3f} {low:.3f} {x1:.3f} {high:.3f} ;\n")
                cut += 1
                continue
        out.append(line)
    if cut == 0:
        sys.exit(f"{path}: no M5 supply strap found to cut")
    open(path, "w").writelines(out)
    print(f"{path}: {cut} supply straps cut into pieces of about {PIECE_UM} um")


if __name__ == "__main__":
    main(sys.argv[1])

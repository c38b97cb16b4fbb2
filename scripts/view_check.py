#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys

# The cluster's views count the PE's tree from the PE's own view, which is taken at an ideal edge on
# the PE's pin. Flat, the pin sees the tap buffer's edge: a 20 ps edge puts the PE's latest clk
# register 6.1 ps later at SS, 40 ps 10.3 ps later. The tolerance covers the taps' edges at SS.
TOLERANCE_PS = 8.0

VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}

SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")
EDGE = ("rising_edge", "falling_edge")
ARC_NAMES = {SETUP: "setup", HOLD: "hold", EDGE: "clock-to-output"}

PE_DATA_IN = "fab_in_* fab_out_credit rst"
PE_DATA_OUT = "fab_in_credit fab_out_*"
PE_RING_IN = "ring_in_* ring_rst clk_ready pe_index*"
PE_MBIST_IN = "mbist_en mbist_valid mbist_write mbist_addr* mbist_invert mbist_compare"
MESH_IN = "mesh_*_rx_valid mesh_*_rx_tag* mesh_*_rx_data* mesh_*_rx_alive mesh_*_tx_credit"
MESH_OUT = "mesh_*_rx_credit mesh_*_tx_valid mesh_*_tx_tag* mesh_*_tx_data* mesh_*_tx_alive"

# (mode, pins, arc types that must each be present, clock pins of that mode). A pin needs every
# arc type against at least one of the clock pins. "tree" asks for both clock tree paths.
REQUIRED = {
    "pe": [
        ("func", "clk", ["tree"], None),
        ("func", "ring_clk", ["tree"], None),
        ("func", PE_DATA_IN, [SETUP, HOLD], {"clk"}),
        ("func", PE_DATA_OUT, [EDGE], {"clk"}),
        ("func", PE_RING_IN, [SETUP, HOLD], {"ring_clk"}),
        ("func", "ring_out_*", [EDGE], {"ring_clk"}),
        ("mbist", PE_MBIST_IN, [SETUP, HOLD], {"clk"}),
        ("mbist", "mbist_fail*", [EDGE], {"clk"}),
        ("shift", "scan_in* scan_en", [SETUP, HOLD], {"clk", "ring_clk"}),
        ("shift", "scan_out*", [EDGE], {"clk", "ring_clk"}),
        ("capture", f"{PE_DATA_IN} {PE_RING_IN}", [SETUP, HOLD], {"clk", "ring_clk"}),
        ("capture", f"{PE_DATA_OUT} ring_out_*", [EDGE], {"clk", "ring_clk"}),
    ],
    "cluster": [
        ("func", "clk", ["tree"], None),
        ("func", "ring_clk", ["tree"], None),
        ("func", f"{MESH_IN} rst_n", [SETUP, HOLD], {"clk"}),
        ("func", MESH_OUT, [EDGE], {"clk"}),
        ("func", "ring_in_* ring_rst_n", [SETUP, HOLD], {"ring_clk"}),
        ("func", "ring_out_*", [EDGE], {"ring_clk"}),
        ("mbist", "mbist_mode", [SETUP, HOLD], {"clk"}),
        ("shift", "scan_clk", ["tree"], None),
        ("shift", "scan_in* scan_en", [SETUP, HOLD], {"scan_clk"}),
        ("shift", "scan_out*", [EDGE], {"scan_clk"}),
        ("capture", f"{MESH_IN} ring_in_*", [SETUP, HOLD], {"scan_clk"}),
        ("capture", f"{MESH_OUT} ring_out_*", [EDGE], {"scan_clk"}),
    ],
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_view(path):
    """{pin: {"arcs": {(related, type)}, "tree": {(min|max, rise|fall): ps}}} of a Liberty view."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arcs, tree = set(), {}
        for group in re.split(r"\btiming\(\)", match.group(2))[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind:
                raise ValueError(f"a timing group of {match.group(1)} has no timing_type")
            tree_path = re.fullmatch(r"(min|max)_clock_tree_path", kind.group(1))
            if tree_path:
                for edge in ("rise", "fall"):
                    value = re.search(r"cell_" + edge + r'\(scalar\) \{\s*values\("([-0-9.]+)"\)', group)
                    if not value:
                        raise ValueError(f"{kind.group(1)} of {match.group(1)} has no scalar cell_{edge}")
                    tree[(tree_path.group(1), edge)] = float(value.group(1))
                continue
            related = re.search(r'related_pin : "([^"]+)";', group)
            if not related:
                raise ValueError(f"a {kind.group(1)} arc of {match.group(1)} has no related_pin")
            arcs.add((related.group(1), kind.group(1)))
        direction = re.search(r"direction : (\w+);", match.group(2))
        if not direction:
            raise ValueError(f"pin {match.group(1)} has no direction")
        pins[match.group(1)] = {"arcs": arcs, "tree": tree, "direction": direction.group(1)}
    if not pins:
        raise ValueError("no pins")
    return pins


def check_arcs(level, corner, pins):
    missing = 0
    for mode, patterns, kinds, clocks in REQUIRED[level]:
        direction = "output" if kinds == [EDGE] else "input"
        names = [name for name in pins if pins[name]["direction"] == direction
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
        if not names:
            fail(f"{level} {corner}: no pin {patterns} in the view ({mode})")
            missing += 1
            continue
        for kind in kinds:
            if kind == "tree":
                lacking = [name for name in names if len(pins[name]["tree"]) != 4]
                what = "no clock tree path"
            else:
                lacking = [name for name in names
                           if not any(related in clocks and arc in kind for related, arc in pins[name]["arcs"])]
                what = f"no {ARC_NAMES[kind]} arc on {' or '.join(sorted(clocks))}"
            if lacking:
                lacking.sort()
                fail(f"{level} {corner}: {len(lacking)} of {len(names)} pins {patterns} have {what} ({mode}), "
                     f"such as {lacking[0]}")
                missing += len(lacking)
    return missing


def read_arrivals(folder):
    status_path = os.path.join(folder, "status")
    if not os.path.exists(status_path):
        raise ValueError(f"the session left no status in {folder}")
    with open(status_path) as handle:
        if handle.read().strip() != "0":
            raise ValueError(f"the flat session failed (see {folder}/sta.log)")
    arrivals = {}
    with open(os.path.join(folder, "arrivals.tsv"), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            arrivals[(row["pin"], "min", row["edge"])] = float(row["min_ps"])
            arrivals[(row["pin"], "max", row["edge"])] = float(row["max_ps"])
    if not arrivals:
        raise ValueError(f"no arrivals in {folder}/arrivals.tsv")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pe", required=True, help="folder of pe_slow.lib, pe_typical.lib, pe_fast.lib")
    parser.add_argument("--cluster", required=True, help="folder of cluster_slow.lib and the others")
    parser.add_argument("--arrivals", required=True, help="the flat sessions' folder")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    print(f"view_check: insertion in ps, view against flat, tolerance {TOLERANCE_PS:.1f} ps")
    worst = 0.0
    for level, folder in (("pe", args.pe), ("cluster", args.cluster)):
        for corner in args.corners:
            path = os.path.join(folder, f"{level}_{VIEWS[corner]}.lib")
            try:
                pins = read_view(path)
            except (OSError, ValueError) as error:
                fail(f"{level} {corner}: cannot read {path}: {error}")
                continue
            missing = check_arcs(level, corner, pins)
            print(f"view_check: {level} {corner}: {len(pins)} pins, {missing} arcs of a mode missing")
            try:
                arrivals = read_arrivals(os.path.join(args.arrivals, f"{level}_{corner}"))
            except (OSError, ValueError, KeyError) as error:
                fail(f"{level} {corner}: no flat arrivals: {error}")
                continue
            for clock in sorted({key[0] for key in arrivals}):
                tree = pins.get(clock, {}).get("tree", {})
                for edge in ("rise", "fall"):
                    if tree.get(("min", edge), 0.0) > tree.get(("max", edge), 0.0):
                        fail(f"{level} {corner}: {clock} {edge}: min clock tree path "
                             f"{tree[('min', edge)]:.1f} ps lies above the max {tree[('max', edge)]:.1f} ps")
                    for side in ("min", "max"):
                        flat = arrivals[(clock, side, edge)]
                        if (side, edge) not in tree:
                            fail(f"{level} {corner}: {clock} has no {side}_clock_tree_path")
                            continue
                        view = tree[(side, edge)]
                        worst = max(worst, abs(view - flat))
                        print(f"view_check: {level} {corner} {clock} {side} {edge}: view {view:.1f} flat {flat:.1f} "
                              f"({view - flat:+.1f})")
                        if abs(view - flat) > TOLERANCE_PS:
                            fail(f"{level} {corner}: {clock} {side} {edge} insertion {view:.1f} ps in the view, "
                                 f"{flat:.1f} ps flat ({view - flat:+.1f} ps, tolerance {TOLERANCE_PS:.1f} ps)")

    print(f"view_check: largest difference {worst:.1f} ps")
    if failures:
        print(f"view_check: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("view_check: PASS")


if __name__ == "__main__":
    main()

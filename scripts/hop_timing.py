#!/usr/bin/env python3
import argparse
import csv
import os
import sys

from flat_timing import Unusable, close_report, read_result

# DIRECTIONS
# Sender's edge and receiver's edge of each direction, and the pair that times it.
DIRECTIONS = {
    "eastward": ("ew", "e", "w"),
    "westward": ("ew", "w", "e"),
    "southward": ("ns", "s", "n"),
    "northward": ("ns", "n", "s"),
}

# INTERFACES
# Per pair and mode, the interfaces timed and their directions, as in scripts/hop_timing.tcl.
INTERFACES = {
    ("ew", "func"): {"mesh": ("eastward", "westward"), "ring": ("eastward",)},
    ("ew", "mbist"): {"ring": ("eastward",)},
    ("ew", "shift"): {"scan": ("eastward",)},
    ("ew", "capture"): {"scan": ("eastward",)},
    ("ns", "func"): {"mesh": ("southward", "northward")},
}
BITS = {"mesh": 40, "ring": 18, "scan": 106}
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}


def link_ports(sender_side, receiver_side):
    """The cluster's output ports that drive the link and its input ports that capture it."""
    fields = ["valid", "alive"] + [f"tag[{bit}]" for bit in range(5)] + [f"data[{bit}]" for bit in range(32)]
    outputs = [f"mesh_{sender_side}_tx_{field}" for field in fields] + [f"mesh_{receiver_side}_rx_credit"]
    inputs = [f"mesh_{receiver_side}_rx_{field}" for field in fields] + [f"mesh_{sender_side}_tx_credit"]
    return outputs, inputs


def interface_ports(interface, direction):
    if interface == "mesh":
        return link_ports(*DIRECTIONS[direction][1:])
    if interface == "ring":
        fields = ["valid", "first"] + [f"data[{bit}]" for bit in range(16)]
        return [f"ring_out_{field}" for field in fields], [f"ring_in_{field}" for field in fields]
    return [f"scan_out[{bit}]" for bit in range(BITS["scan"])], [f"scan_in[{bit}]" for bit in range(BITS["scan"])]


def read_hierarchical(folder, mode, corner):
    """Per port, the worst slack of each check in the sign-off's own run of the cluster in the mode."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    slacks = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    raise Unusable(f"{path}: a slack row with {len(fields)} fields: {line.strip()}")
                check = fields[2]
                try:
                    slack = 1e3 * float(fields[4])
                except ValueError:
                    raise Unusable(f"{path}: no number in the slack row {line.strip()}")
                if check in ("output setup", "output hold"):
                    key = (check.split()[1], "out", fields[5])
                elif check in ("setup", "hold"):
                    key = (check, "in", fields[6])
                else:
                    continue
                slacks[key] = min(slack, slacks.get(key, slack))
    except OSError as error:
        raise Unusable(f"no hierarchical timing: {error}")
    return slacks


def read_hops(folder):
    path = os.path.join(folder, "hops.tsv")
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise Unusable(f"no hop slacks: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster", default="build/signoff/cluster")
    parser.add_argument("--out", default="build/checks/hop_timing")
    parser.add_argument("--pairs", default="ew ns")
    parser.add_argument("--modes", default="func mbist shift capture")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--skews", default="0 50 -50")
    options = parser.parse_args()
    skews = options.skews.split()
    corners = options.corners.split()
    runs = [(pair, mode) for (pair, mode) in INTERFACES
            if pair in options.pairs.split() and mode in options.modes.split()]

    lines, failures = [], []

    def say(text=""):
        print(text)
        lines.append(text)

    # FLAT SESSIONS
    worst = {}
    notes = []
    for pair, mode in runs:
        for corner in corners:
            label = f"{pair} {mode} {corner}"
            folder = os.path.join(options.out, f"{pair}_{mode}_{corner}")
            try:
                figures, session_failures = read_result(folder)
                failures.extend(f"{label}: {text}" for text in session_failures)
                rows = read_hops(folder)
            except Unusable as error:
                failures.append(f"{label}: {error}")
                continue
            notes.append(f"{label}: libraries {figures.get('vts', '-')}, {figures.get('unannotated', '-')} drivers "
                         f"without parasitics, {figures.get('crossing_drivers', '-')} drivers on nets across an "
                         f"instance edge")
            counted = {}
            for row in rows:
                try:
                    slack = float(row["slack_ps"])
                    key = (row["interface"], row["direction"], row["mode"], row["check"], corner, row["skew_ps"])
                except (KeyError, TypeError, ValueError):
                    failures.append(f"{label}: unparsed hop row {row}")
                    continue
                counted[key] = counted.get(key, 0) + 1
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row["startpoint"], row["endpoint"])
            for interface, directions in INTERFACES[(pair, mode)].items():
                for direction in directions:
                    found = figures.get(f"bits_{interface}_{direction}", "-")
                    if found != str(BITS[interface]):
                        failures.append(f"{label}: the wrapper has {found} {interface} bits {direction}, "
                                        f"not {BITS[interface]}")
                    for check in CHECKS.get(corner, ()):
                        for skew in skews:
                            key = (interface, direction, mode, check, corner, skew)
                            if counted.get(key, 0) != BITS[interface]:
                                failures.append(f"{label}: {interface} {direction} {check} at skew {skew} ps timed "
                                                f"{counted.get(key, 0)} of {BITS[interface]} bits")

    # HIERARCHICAL FIGURES
    # The mesh ports' own slacks must all be listed by the cluster's sign-off. Its tables list only
    # some ring ports, and it has no run in capture, so these figures are shown as far as they go.
    hierarchical = {}
    for mode in sorted({mode for _, mode in runs}):
        for corner in corners:
            try:
                hierarchical[(mode, corner)] = read_hierarchical(options.cluster, mode, corner)
            except Unusable as error:
                if mode == "func":
                    failures.append(str(error))
                else:
                    notes.append(f"{mode} {corner}: no ports alone ({error})")

    def budget(interface, mode, corner, check, side, ports):
        if (mode, corner) not in hierarchical:
            return "-"
        slacks = hierarchical[(mode, corner)]
        listed = [port for port in ports if (check, side, port) in slacks]
        if len(listed) < len(ports) and interface == "mesh":
            failures.append(f"the cluster's own {check} at {corner} has no slack for "
                            f"{[port for port in ports if port not in listed][0]} and {len(ports) - len(listed) - 1} "
                            f"more ports")
            return "-"
        if not listed:
            return f"none of {len(ports)} listed"
        figure = f"{min(slacks[(check, side, port)] for port in listed):.1f}"
        return figure if len(listed) == len(ports) else f"{figure} ({len(listed)} of {len(ports)} listed)"

    # REPORT
    say(f"hop timing of two abutted copies of {options.cluster}, slack in ps")
    say("skew: a positive figure makes the east or south copy's clocks late, a negative one the west or north copy's")
    say()
    header = " | ".join(f"skew {skew}" for skew in skews)
    say(f"| interface | direction | mode | check | corner | {header} | driving ports alone | capturing ports alone |")
    say("|---|---|---|---|---|" + "---|" * len(skews) + "---|---|")
    order = [(interface, direction, mode) for (pair, mode) in runs
             for interface, directions in INTERFACES[(pair, mode)].items() for direction in directions]
    order.sort(key=lambda entry: (list(BITS).index(entry[0]), list(DIRECTIONS).index(entry[1]),
                                  ["func", "mbist", "shift", "capture"].index(entry[2])))
    for interface, direction, mode in order:
        outputs, inputs = interface_ports(interface, direction)
        for corner in corners:
            for check in CHECKS.get(corner, ()):
                cells = []
                for skew in skews:
                    entry = worst.get((interface, direction, mode, check, corner, skew))
                    cells.append("-" if entry is None else f"{entry[0]:.1f}")
                    if entry is not None and entry[0] < 0:
                        name = direction if interface == "mesh" else f"{interface} {direction} in {mode}"
                        failures.append(f"{name} {check} at {corner}, skew {skew} ps: {entry[0]:.1f} ps "
                                        f"from {entry[1]} to {entry[2]}")
                say(f"| {interface} | {direction} | {mode} | {check} | {corner} | " + " | ".join(cells) +
                    f" | {budget(interface, mode, corner, check, 'out', outputs)}"
                    f" | {budget(interface, mode, corner, check, 'in', inputs)} |")
    say()
    say("Worst path of each interface, direction and check, by skew")
    say()
    say("| interface | direction | mode | check | corner | skew | slack | startpoint | endpoint |")
    say("|---|---|---|---|---|---|---|---|---|")
    for (interface, direction, mode, check, corner, skew), (slack, start, end) in sorted(worst.items()):
        say(f"| {interface} | {direction} | {mode} | {check} | {corner} | {skew} | {slack:.1f} | {start} | {end} |")
    say()
    for text in notes:
        say(text)
    return close_report("hop_timing", options.out, lines, failures, say)


if __name__ == "__main__":
    sys.exit(main())

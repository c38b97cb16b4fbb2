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
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
BITS = 40


def link_ports(sender_side, receiver_side):
    """The cluster's output ports that drive the link and its input ports that capture it."""
    fields = ["valid", "alive"] + [f"tag[{bit}]" for bit in range(5)] + [f"data[{bit}]" for bit in range(32)]
    outputs = [f"mesh_{sender_side}_tx_{field}" for field in fields] + [f"mesh_{receiver_side}_rx_credit"]
    inputs = [f"mesh_{receiver_side}_rx_{field}" for field in fields] + [f"mesh_{sender_side}_tx_credit"]
    return outputs, inputs


def read_hierarchical(folder, corner):
    """Per port, the worst slack of each check in the sign-off's own run of the cluster in func."""
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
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
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--skews", default="0 50 -50")
    options = parser.parse_args()
    skews = options.skews.split()

    lines, failures = [], []

    def say(text=""):
        print(text)
        lines.append(text)

    # FLAT SESSIONS
    worst = {}
    notes = []
    for pair in options.pairs.split():
        for corner in options.corners.split():
            label = f"{pair} {corner}"
            folder = os.path.join(options.out, f"{pair}_{corner}")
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
                except (KeyError, TypeError, ValueError):
                    failures.append(f"{label}: unparsed hop row {row}")
                    continue
                key = (row["direction"], row["check"], corner, row["skew_ps"])
                counted[key] = counted.get(key, 0) + 1
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row["startpoint"], row["endpoint"])
            for direction, (direction_pair, _, _) in DIRECTIONS.items():
                if direction_pair != pair:
                    continue
                for check in CHECKS.get(corner, ()):
                    for skew in skews:
                        key = (direction, check, corner, skew)
                        if counted.get(key, 0) != BITS:
                            failures.append(f"{label}: {direction} {check} at skew {skew} ps timed "
                                            f"{counted.get(key, 0)} of {BITS} link bits")

    # HIERARCHICAL FIGURES
    hierarchical = {}
    for corner in options.corners.split():
        try:
            hierarchical[corner] = read_hierarchical(options.cluster, corner)
        except Unusable as error:
            failures.append(str(error))

    def budget(corner, check, side, ports):
        slacks = hierarchical.get(corner, {})
        missing = [port for port in ports if (check, side, port) not in slacks]
        if missing:
            failures.append(f"the cluster's own {check} at {corner} has no slack for {missing[0]} "
                            f"and {len(missing) - 1} more ports")
            return "-"
        return f"{min(slacks[(check, side, port)] for port in ports):.1f}"

    # REPORT
    say(f"hop timing of two abutted copies of {options.cluster}, func, slack in ps")
    say("skew: a positive figure makes the east or south copy's clock late, a negative one the west or north copy's")
    say()
    header = " | ".join(f"skew {skew}" for skew in skews)
    say(f"| direction | check | corner | {header} | driving ports alone | capturing ports alone |")
    say("|---|---|---|" + "---|" * len(skews) + "---|---|")
    for direction, (pair, sender_side, receiver_side) in DIRECTIONS.items():
        if pair not in options.pairs.split():
            continue
        outputs, inputs = link_ports(sender_side, receiver_side)
        for corner in options.corners.split():
            for check in CHECKS.get(corner, ()):
                cells = []
                for skew in skews:
                    entry = worst.get((direction, check, corner, skew))
                    cells.append("-" if entry is None else f"{entry[0]:.1f}")
                    if entry is not None and entry[0] < 0:
                        failures.append(f"{direction} {check} at {corner}, skew {skew} ps: {entry[0]:.1f} ps "
                                        f"from {entry[1]} to {entry[2]}")
                say(f"| {direction} | {check} | {corner} | " + " | ".join(cells) +
                    f" | {budget(corner, check, 'out', outputs)} | {budget(corner, check, 'in', inputs)} |")
    say()
    say("Worst path of each direction and check, by skew")
    say()
    say("| direction | check | corner | skew | slack | startpoint | endpoint |")
    say("|---|---|---|---|---|---|---|")
    for (direction, check, corner, skew), (slack, start, end) in sorted(worst.items()):
        say(f"| {direction} | {check} | {corner} | {skew} | {slack:.1f} | {start} | {end} |")
    say()
    for text in notes:
        say(text)
    return close_report("hop_timing", options.out, lines, failures, say)


if __name__ == "__main__":
    sys.exit(main())

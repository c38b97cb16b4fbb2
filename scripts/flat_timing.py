#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys


class Unusable(Exception):
    pass


def read_result(folder):
    path = os.path.join(folder, "result.tsv")
    figures, failures = {}, []
    try:
        with open(path) as stream:
            for line in stream:
                key, _, value = line.rstrip("\n").partition("\t")
                if key == "fail":
                    failures.append(value)
                else:
                    figures[key] = value
    except OSError as error:
        raise Unusable(f"the session left no result: {error}")
    return figures, failures


def read_arrivals(folder):
    path = os.path.join(folder, "arrivals.tsv")
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise Unusable(f"no clock arrivals: {error}")


def read_paths(folder):
    path = os.path.join(folder, "paths.tsv")
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise Unusable(f"no worst paths: {error}")
    for row in rows:
        try:
            row["slack"] = float(row["slack_ps"])
        except (KeyError, TypeError, ValueError):
            raise Unusable(f"{path}: unparsed path row {row}")
    for check in ("setup", "hold"):
        if not any(row["check"] == check for row in rows):
            raise Unusable(f"{path} has no {check} path")
    return rows


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"cannot read the figures of {path}: {error}")
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            raise Unusable(f"{path} has no {key}, so its timing check did not finish")
    return figures


def parasitics_status(folder):
    with open(os.path.join(folder, "report.json")) as stream:
        return json.load(stream).get("checks", {}).get("parasitics", {}).get("status", "not run")


def slack_ps(figures, check, mode, corner):
    for key in (f"{check}_slack_{mode}_{corner}_ns", f"{check}_slack_{mode}_{corner.lower()}_ns"):
        if key in figures:
            return f"{1e3 * float(figures[key]):.1f}"
    return "-"


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        raise Unusable(f"no {key} in the session's result (see sta.log)")


def worst_endpoint(figures, check):
    levels = [level for level in ("pe", "top") if f"{check}_{level}_ps" in figures]
    if not levels:
        return "an unknown endpoint"
    level = min(levels, key=lambda name: float(figures[f"{check}_{name}_ps"]))
    return figures[f"{check}_{level}_endpoint"]


def joined_nets(out, corner):
    """The count of nets joined across a PE's edge, from the joining script's log."""
    path = os.path.join(out, f"joined_{corner}.log")
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if line.startswith("spef_stitch:") and len(words) > 5 and words[2:5] == ["nets", "joined", "with"]:
                    return f"{words[1]} nets joined across a PE edge"
    except OSError:
        pass
    return "no joined parasitics"


def close_report(name, folder, lines, failures, say):
    """Ends the report with its failures and verdict, writes it as summary.rpt and gives the exit status."""
    say()
    for text in failures:
        say(f"FAIL {text}")
    say(f"{name}: {len(failures)} failures" if failures else f"{name}: PASS")
    with open(os.path.join(folder, "summary.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pe", default="build/signoff/pe")
    parser.add_argument("--cluster", default="build/signoff/cluster")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--modes", default="func mbist shift capture")
    parser.add_argument("--corners", default="SS FF")
    options = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    def fail(text):
        failures.append(text)

    # HIERARCHICAL FIGURES
    levels = {}
    for name, folder in (("PE", options.pe), ("top", options.cluster)):
        try:
            levels[name] = read_figures(folder)
        except Unusable as error:
            fail(str(error))
            levels[name] = {}
            continue
        status = parasitics_status(folder)
        if status != "pass":
            fail(f"the {name}'s own parasitics check is '{status}', so nets across the PE edge are not known "
                 "to be annotated on that side")

    # SESSIONS
    slack_rows, path_rows, worst_rows, arrival_rows, notes, missing = [], [], [], [], [], []
    for mode in options.modes.split():
        for corner in options.corners.split():
            label = f"{mode} {corner}"
            folder = os.path.join(options.out, f"{mode}_{corner}")
            try:
                figures, session_failures = read_result(folder)
            except Unusable as error:
                fail(f"{label}: {error}")
                continue
            for text in session_failures:
                fail(f"{label}: {text}")
            try:
                setup, tns, hold = (number(figures, key) for key in ("setup_ps", "tns_ps", "hold_ps"))
                arrivals = read_arrivals(folder)
                paths = read_paths(folder)
            except Unusable as error:
                if not session_failures:
                    fail(f"{label}: {error}")
                continue
            if setup < 0:
                fail(f"{label}: setup WNS {setup:.3f} ps at {worst_endpoint(figures, 'setup')}")
            if hold < 0:
                fail(f"{label}: worst hold {hold:.3f} ps at {worst_endpoint(figures, 'hold')}")
            slack_rows.append(
                f"| {mode} | {corner} | {setup:.1f} | {tns:.1f} | {hold:.1f} "
                f"| {figures.get('setup_pe_ps', '-')} / {figures.get('hold_pe_ps', '-')} "
                f"| {slack_ps(levels['PE'], 'setup', mode, corner)} / {slack_ps(levels['PE'], 'hold', mode, corner)} "
                f"| {figures.get('setup_top_ps', '-')} / {figures.get('hold_top_ps', '-')} "
                f"| {slack_ps(levels['top'], 'setup', mode, corner)} / {slack_ps(levels['top'], 'hold', mode, corner)} |")
            notes.append(f"{label}: libraries {figures.get('vts', '-')}, {joined_nets(options.out, corner)}, "
                         f"{figures.get('unannotated', '-')} drivers without parasitics, "
                         f"{figures.get('floating_drivers', '-')} drivers without a load, "
                         f"{figures.get('unclocked', '-')} clock pins without a clock, "
                         f"{figures.get('spare_clock_pins', '-')} spare flops left out")
            for check in ("setup", "hold"):
                for level in ("pe", "top"):
                    if f"{check}_{level}_ps" in figures:
                        path_rows.append(f"| {mode} | {corner} | {check} | {level} | {figures[f'{check}_{level}_ps']} "
                                         f"| {figures[f'{check}_{level}_endpoint']} |")
            for check in ("setup", "hold"):
                rows = [row for row in paths if row["check"] == check]
                worst = min(rows, key=lambda row: row["slack"])
                failing = sum(1 for row in rows if row["slack"] < 0)
                worst_rows.append(f"| {mode} | {corner} | {check} | {worst['slack']:.1f} | {failing} "
                                  f"| {worst['startpoint']} ({worst['launch_clock']}) "
                                  f"| {worst['endpoint']} ({worst['capture_clock']}) |")
            for name, figures in levels.items():
                if figures and slack_ps(figures, "setup", mode, corner) == "-":
                    missing.append(f"{label}: the {name}'s sign-off report has no {mode} figures at {corner}, "
                                   "so its column alone is blank")
            for row in arrivals:
                if row["pins"] == "0":
                    continue
                low, high = float(row["min_ps"]), float(row["max_ps"])
                arrival_rows.append(f"| {mode} | {corner} | {row['clock']} | {row['level']} | {row['pins']} "
                                    f"| {low:.1f} | {high:.1f} | {float(row['mean_ps']):.1f} | {high:.1f} | {high - low:.1f} |")

    # REPORT
    say(f"flat timing of {options.cluster} with {options.pe} in every PE, slack in ps")
    say()
    say("| mode | corner | setup WNS | setup TNS | worst hold | PEs flat (setup / hold) | PE alone | top flat | top alone |")
    say("|---|---|---|---|---|---|---|---|---|")
    for row in slack_rows:
        say(row)
    for name, figures in levels.items():
        if figures:
            say(f"{name} alone, worst of all modes and corners: setup {1e3 * float(figures['setup_slack_ns']):.1f}, "
                f"hold {1e3 * float(figures['hold_slack_ns']):.1f}")
    say()
    for text in notes:
        say(text)
    for text in missing:
        say(text)
    say()
    say("Worst path of each check, and the count of failing endpoints (paths.tsv lists them)")
    say()
    say("| mode | corner | check | slack | failing | startpoint (clock) | endpoint (clock) |")
    say("|---|---|---|---|---|---|---|")
    for row in worst_rows:
        say(row)
    say()
    say(f"Worst endpoints by level; the worst paths are in {options.out}/MODE_CORNER/setup.rpt and hold.rpt.")
    say()
    say("| mode | corner | check | level | slack | endpoint |")
    say("|---|---|---|---|---|---|")
    for row in path_rows:
        say(row)
    say()
    say("Clock arrival at register and bank clock pins, late, in ps")
    say()
    say("| mode | corner | clock | level | pins | min | max | mean | insertion | skew |")
    say("|---|---|---|---|---|---|---|---|---|---|")
    for row in arrival_rows:
        say(row)
    return close_report("flat_timing", options.out, lines, failures, say)


if __name__ == "__main__":
    sys.exit(main())

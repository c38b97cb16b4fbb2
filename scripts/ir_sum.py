#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 2.0
PE_INSTANCES = [f"u_pe_{k}" for k in range(6)]


class Unusable(Exception):
    pass


def typical_supply():
    """The nominal voltage of the typical corner, at which the sign-off ir check solves the grid."""
    if "FLOW_HOME" not in os.environ:
        raise Unusable("FLOW_HOME is not set, so the typical corner's supply is unknown")
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
                if match:
                    return float(match.group(1))
    raise Unusable(f"no nom_voltage in {pattern}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"cannot read the figures of {path}: {error}")
    if "ir_drop_pct" not in figures:
        raise Unusable(f"{path} has no ir_drop_pct, so its ir check did not finish")
    return float(figures["ir_drop_pct"])


def read_voltages(folder, rail, supply):
    """{instance: (drop in % of the supply, row)} with the worst pin of each instance."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    nominal = supply if rail == "VDD" else 0.0
    worst = {}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                instance = row["Instance"].replace("\\", "")
                if not instance:
                    continue
                share = 100.0 * abs(float(row["Voltage"]) - nominal) / supply
                if instance not in worst or share > worst[instance][0]:
                    worst[instance] = (share, row)
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    if not worst:
        raise Unusable(f"{path} has no instance rows")
    return worst


def largest_current(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.current.csv")
    try:
        with open(path, newline="") as stream:
            currents = [abs(float(row["Current"])) for row in csv.DictReader(stream)]
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise Unusable(f"cannot read {path}: {error}")
    if not currents:
        raise Unusable(f"{path} has no segments")
    return max(currents)


def place(row):
    return f"{row['Instance'].replace(chr(92), '')} ({float(row['X location']):g}, {float(row['Y location']):g})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pe", default="build/signoff/pe")
    parser.add_argument("--cluster", default="build/signoff/cluster")
    parser.add_argument("--report", default="build/checks/ir_sum.rpt")
    options = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        print(text)
        lines.append(text)

    def fail(text):
        say(f"FAIL {text}")
        failures.append(text)

    try:
        supply = typical_supply()
        levels = {"PE": options.pe, "top": options.cluster}
        reported = {name: read_report(folder) for name, folder in levels.items()}
        drops = {(name, rail): read_voltages(folder, rail, supply) for name, folder in levels.items() for rail in RAILS}
        currents = {(name, rail): largest_current(folder, rail) for name, folder in levels.items() for rail in RAILS}
    except Unusable as error:
        fail(error)
        drops = None

    if drops is not None:
        say(f"ir_sum: static drop in % of the typical supply of {supply:g} V, limit {LIMIT_PCT:g}% per rail")
        say(f"PE: {options.pe}, top: {options.cluster}")

        # LEVELS AGAINST THEIR REPORTS
        # The ir check counts only cells with signal pins, and these files have taps too, so a
        # file can read worse than its report but never better.
        for name in levels:
            worst = max(max(share for share, _ in drops[name, rail].values()) for rail in RAILS)
            if worst < reported[name] - 0.01:
                fail(f"the {name}'s voltage files give at most {worst:.3f}%, its report.json {reported[name]:.3f}%")

        # RAILS
        misses = []
        table = ["| rail | top worst | top at a PE's pins | PE worst | top + PE | largest segment current |",
                 "|---|---|---|---|---|---|"]
        for rail in RAILS:
            top = drops["top", rail]
            pe = drops["PE", rail]
            absent = [instance for instance in PE_INSTANCES if instance not in top]
            if absent:
                fail(f"the top's {rail} voltages have no rows for {', '.join(absent)}")
                continue
            top_share, top_row = max(top.values(), key=lambda entry: entry[0])
            pin_share, pin_row = max((top[instance] for instance in PE_INSTANCES), key=lambda entry: entry[0])
            pe_share, pe_row = max(pe.values(), key=lambda entry: entry[0])
            total = top_share + pe_share
            table.append(f"| {rail} | {top_share:.3f}% at {place(top_row)} | {pin_share:.3f}% at {pin_row['Instance']} "
                f"| {pe_share:.3f}% at {place(pe_row)} | {total:.3f}% (at a PE's pins {pin_share + pe_share:.3f}%) "
                f"| top {1e3 * currents['top', rail]:.3g} mA, PE {1e3 * currents['PE', rail]:.3g} mA |")
            if total > LIMIT_PCT:
                misses.append(f"{rail} drop of the top and the PE adds up to {total:.3f}%, over {LIMIT_PCT:g}%")
        for line in table:
            say(line)
        for text in misses:
            fail(text)

    say(f"ir_sum: {len(failures)} failures" if failures else "ir_sum: PASS")
    os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

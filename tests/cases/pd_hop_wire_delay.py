#!/usr/bin/env python3
import argparse
import re
import sys


def instances(text):
    """Per cell instance of the cluster's module, its pin connections."""
    module = re.search(r"^module\s+cluster\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit("no module cluster")
    found = {}
    for name, body in re.findall(r"^\s*\w+\s+(\S+)\s*\((\s*\..*?)\);", module.group(1), re.S | re.M):
        found[name] = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", module.group(1), re.M))
    return found, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--from", dest="output", required=True)
    parser.add_argument("--to", dest="input", required=True)
    parser.add_argument("--delay", type=float, required=True)
    parser.add_argument("--sender", default="west")
    parser.add_argument("--receiver", default="east")
    options = parser.parse_args()

    with open(options.netlist) as stream:
        cells, aliases = instances(stream.read())
    source = aliases.get(options.output, options.output)
    drivers = [f"{name}/{pin}" for name, pins in cells.items() for pin, net in pins.items()
               if net == source and pin in ("Y", "QN", "Q")]
    loads = [f"{name}/{pin}" for name, pins in cells.items() for pin, net in pins.items()
             if net == options.input and pin not in ("Y", "QN", "Q")]
    if len(drivers) != 1 or not loads:
        raise SystemExit(f"{len(drivers)} drivers of {options.output} and {len(loads)} loads of {options.input}")

    # The wire between the copies, from the sender's port driver to each of the receiver's loads.
    for load in loads:
        print(f"set_assigned_delay -net -from [get_pins {{u_{options.sender}/{drivers[0]}}}] "
              f"-to [get_pins {{u_{options.receiver}/{load}}}] {options.delay:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

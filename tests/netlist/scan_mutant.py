import argparse
import re
import sys

from scan_trace import BUFFER, FLOP, INVERTER, mark_drivers, net_name, read_netlist

GATE = re.compile(r"^AO21x")


def flop_fed(module, net):
    """True when a flop drives the net, directly or through buffers and inverters."""
    for _ in range(20):
        driver = module.drivers.get(net)
        if driver is None or driver[1] == "assign":
            return False
        instance, cell, _ = driver
        if FLOP.match(cell):
            return True
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return False
        net = net_name(module.pins[instance]["A"])
    return False


def pick(module):
    """Flop whose D comes from an AO21 with the most inputs fed by flops: returns (flop, gate)."""
    best = None
    for instance, cell in module.cells.items():
        if not FLOP.match(cell):
            continue
        driver = module.drivers.get(net_name(module.pins[instance].get("D", "")))
        if driver is None or not GATE.match(driver[1]):
            continue
        gate = driver[0]
        pins = module.pins[gate]
        if net_name(pins["A1"]) == net_name(pins["B"]):
            continue
        fed = sum(flop_fed(module, net_name(pins[pin])) for pin in ("A1", "A2", "B"))
        if best is None or fed > best[0]:
            best = (fed, instance, gate)
    return best and best[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="pe")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    mark_drivers(modules)
    module = modules.get(arguments.module)
    if module is None:
        raise SystemExit(f"scan mutant: module {arguments.module} not in {arguments.netlist}")
    found = pick(module)
    if found is None:
        raise SystemExit("scan mutant: no flop behind an AO21")
    flop, gate = found

    # SWAP A1 AND B
    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = "\\" + gate if not re.match(r"^\w+$", gate) else gate
    start = text.find(f" {escaped} ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        raise SystemExit(f"scan mutant: gate {gate} not found in the text")
    statement = text[start:end]
    a1 = re.search(r"\.A1\(([^()]*)\)", statement).group(1)
    b = re.search(r"\.B\(([^()]*)\)", statement).group(1)
    swapped = statement.replace(f".A1({a1})", ".A1(@B@)").replace(f".B({b})", f".B({a1})").replace("@B@", b)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + swapped + text[end:])
    print(f"mutant: {gate} inputs A1 ({a1.strip()}) and B ({b.strip()}) swapped, flop {flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

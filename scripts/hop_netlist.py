#!/usr/bin/env python3
import argparse
import re
import sys

# PAIRS
# Each pair names its two copies, the edge of the first that faces the second, and the direction
# of travel of each link as seen from the first copy.
PAIRS = {
    "ew": (("west", "e"), ("east", "w"), ("eastward", "westward")),
    "ns": (("north", "s"), ("south", "n"), ("southward", "northward")),
}
CLOCKS = ("clk", "ring_clk", "scan_clk")
SHARED = ("rst_n", "ring_rst_n", "scan_mode", "scan_en", "mbist_mode")
FLIT = ("valid", "tag", "data", "alive")

# The ring and the scan chains leave on the east edge and enter the east neighbour on its west
# edge (flow/cluster/pins.tcl), so they join the east-west pair alone.
EASTWARD = {
    "ew": (("ring_out_valid", "ring_in_valid", "ring_valid"),
           ("ring_out_first", "ring_in_first", "ring_first"),
           ("ring_out_data", "ring_in_data", "ring_data"),
           ("scan_out", "scan_in", "scan")),
    "ns": (),
}


def read_ports(path, module):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise SystemExit(f"FAIL no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", found.group(2), re.M):
        ports[name] = (direction, None if msb == "" else (int(msb), int(lsb)))
    for clock in CLOCKS:
        if clock not in ports:
            raise SystemExit(f"FAIL module {module} in {path} has no {clock} port")
    return ports


def read_pins(path):
    """Edge and offset along it of every pin in the DEF, by pin name."""
    with open(path) as stream:
        text = stream.read()
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not area or not section:
        raise SystemExit(f"FAIL no die area or pin section in {path}")
    left, bottom, right, top = (int(value) for value in area.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not name or not place:
            continue
        x, y = (int(value) for value in place.groups())
        distances = {"w": x - left, "e": right - x, "s": y - bottom, "n": top - y}
        side = min(distances, key=distances.get)
        pins[name.group(1).replace("\\", "")] = (side, y if side in "we" else x)
    return pins


def width(shape):
    return "" if shape is None else f"[{shape[0]}:{shape[1]}] "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="cluster")
    parser.add_argument("--pair", choices=sorted(PAIRS), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="layout", help="the cluster's DEF, whose pins must face their partners")
    parser.add_argument("--leave-open", action="append", default=[],
                        help="a net bit between the copies, such as eastward_data[3] or eastward_scan[7], "
                             "whose receiver is left undriven")
    options = parser.parse_args()

    ports = read_ports(options.netlist, options.module)
    (first, first_side), (second, second_side), (outward, inward) = PAIRS[options.pair]

    # LINKS
    # {(copy, port): net}; the sender's flit outputs and the receiver's credit output drive each net.
    links = {}
    for sender, sender_side, receiver, receiver_side, travel in (
            (first, first_side, second, second_side, outward),
            (second, second_side, first, first_side, inward)):
        for field in FLIT:
            links[(sender, f"mesh_{sender_side}_tx_{field}")] = f"{travel}_{field}"
            links[(receiver, f"mesh_{receiver_side}_rx_{field}")] = f"{travel}_{field}"
        links[(receiver, f"mesh_{receiver_side}_rx_credit")] = f"{travel}_credit"
        links[(sender, f"mesh_{sender_side}_tx_credit")] = f"{travel}_credit"

    # RING AND SCAN CHAINS
    for output, input, net in EASTWARD[options.pair]:
        links[(first, output)] = f"{outward}_{net}"
        links[(second, input)] = f"{outward}_{net}"
    for copy, port in links:
        if port not in ports:
            raise SystemExit(f"FAIL module {options.module} has no port {port}")

    # FACING PINS
    # Every bit of a net between the copies must leave the first copy on the edge that faces the
    # second, and enter the second at the same offset along the opposite edge.
    if options.layout:
        pins = read_pins(options.layout)
        ends = {}
        for (copy, port), net in links.items():
            ends.setdefault(net, {})[copy] = port
        for net, by_copy in sorted(ends.items()):
            shape = ports[by_copy[first]][1]
            bits = [""] if shape is None else [f"[{bit}]" for bit in range(shape[1], shape[0] + 1)]
            for bit in bits:
                places = []
                for copy, side in ((first, first_side), (second, second_side)):
                    pin = by_copy[copy] + bit
                    if pin not in pins:
                        raise SystemExit(f"FAIL no pin {pin} in {options.layout}")
                    if pins[pin][0] != side:
                        raise SystemExit(f"FAIL {pin} of u_{copy} is on the {pins[pin][0]} edge, not on the {side} "
                                         f"edge that faces the other copy")
                    places.append(pins[pin][1])
                if places[0] != places[1]:
                    raise SystemExit(f"FAIL {by_copy[first]}{bit} of u_{first} at {places[0]} does not face "
                                     f"{by_copy[second]}{bit} of u_{second} at {places[1]}")

    nets = {}
    for (copy, port), net in links.items():
        nets[net] = ports[port][1]
    opened = set()
    for name in options.leave_open:
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
        if not match or match.group(1) not in nets:
            raise SystemExit(f"FAIL no link net {name}")
        opened.add(name)

    # WRAPPER
    top_ports = [f"{clock}_{copy}" for clock in CLOCKS for copy in (first, second)] + list(SHARED)
    declarations = [f"  input {clock}_{copy};" for clock in CLOCKS for copy in (first, second)]
    declarations += [f"  input {name};" for name in SHARED]
    for copy in (first, second):
        for port, (direction, shape) in ports.items():
            if port in CLOCKS or port in SHARED or (copy, port) in links:
                continue
            top_ports.append(f"{copy}_{port}")
            declarations.append(f"  {direction} {width(shape)}{copy}_{port};")
    wires = [f"  wire {width(shape)}{net};" for net, shape in sorted(nets.items())]

    def connection(copy, port):
        if port in CLOCKS:
            return f"{port}_{copy}"
        if port in SHARED:
            return port
        if (copy, port) not in links:
            return f"{copy}_{port}"
        net = links[(copy, port)]
        receiving = ports[port][0] == "input"
        shape = ports[port][1]
        if not receiving:
            return net
        if shape is None:
            if net in opened:
                wires.append(f"  wire open_{net};")
                return f"open_{net}"
            return net
        bits = []
        for bit in range(shape[0], shape[1] - 1, -1):
            if f"{net}[{bit}]" in opened:
                wires.append(f"  wire open_{net}_{bit};")
                bits.append(f"open_{net}_{bit}")
            else:
                bits.append(f"{net}[{bit}]")
        if all(not bit.startswith("open_") for bit in bits):
            return net
        return "{" + ", ".join(bits) + "}"

    instances = []
    for copy in (first, second):
        pins = [f"    .{port}({connection(copy, port)})" for port in ports]
        instances.append(f"  {options.module} u_{copy} (\n" + ",\n".join(pins) + "\n  );")

    name = f"hop_{options.pair}"
    with open(options.out, "w") as stream:
        stream.write(f"// Generated by scripts/hop_netlist.py from {options.netlist}.\n")
        stream.write(f"// Two abutted copies of {options.module}; the nets between abutted pins have no length.\n")
        stream.write(f"module {name} (\n  " + ",\n  ".join(top_ports) + "\n);\n")
        stream.write("\n".join(declarations + wires) + "\n\n")
        stream.write("\n\n".join(instances) + "\n")
        stream.write("endmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys

FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PE_CHAINS = 16
PE_COUNT = 6


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}          # net to (instance, cell, pin)
        self.pins = {}             # instance to {pin: expression}
        self.cells = {}            # instance to cell


def port_bits(declaration):
    match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", declaration, re.S)
    direction, _, high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = net_name(name)
        if high is None:
            bits.append(name)
        else:
            for bit in range(int(high), int(low) - 1, -1):
                bits.append(f"{name}[{bit}]")
    return direction, bits


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(net_name(match.group(1)))
        modules[module.name] = module
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                direction, bits = port_bits(statement)
                if direction == "input":
                    module.inputs.update(bits)
                else:
                    module.outputs.update(bits)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.drivers[net_name(left)] = ("assign", "assign", net_name(right))
            else:
                head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not head:
                    raise SystemExit(f"{path}: cannot read statement: {statement[:80]}")
                cell, instance, body = head.group(1), net_name(head.group(2)), head.group(3)
                module.cells[instance] = cell
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
                    pins[pin.group(1)] = pin.group(2)
                module.pins[instance] = pins
    return modules


def mark_drivers(modules):
    for module in modules.values():
        for instance, cell in module.cells.items():
            sub = modules.get(cell)
            for pin, expression in module.pins[instance].items():
                if not expression:
                    continue
                if sub is not None:
                    bits = split_bits(expression)
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        port = pin if width == 1 and pin in sub.outputs else f"{pin}[{width - 1 - offset}]"
                        if port in sub.outputs:
                            module.drivers[bit] = (instance, cell, port)
                elif pin in OUTPUT_PINS or pin == "rd_out":
                    for bit in split_bits(expression):
                        module.drivers[bit] = (instance, cell, pin)


def pin_net(modules, module, instance, port):
    """Net on one bit of an instance pin, port given as name or name[bit]."""
    cell = module.cells[instance]
    sub = modules.get(cell)
    match = re.match(r"(\w+)\[(\d+)\]$", port)
    if sub is None or not match:
        return net_name(module.pins[instance][port])
    pin, bit = match.group(1), int(match.group(2))
    bits = split_bits(module.pins[instance][pin])
    return bits[len(bits) - 1 - bit]


def trace(modules, module, net, path):
    """Walk from net towards the scan input. Returns (flops, inversions, input port)."""
    flops = 0
    inversions = 0
    for _ in range(100000):
        if net in module.inputs:
            return flops, inversions, net
        if net not in module.drivers:
            raise ValueError(f"{path}: net {net} has no driver")
        instance, cell, pin = module.drivers[net]
        if cell == "assign":
            net = pin
        elif FLOP.match(cell):
            flops += 1
            inversions += 1
            net = pin_net(modules, module, instance, "SI")
        elif BUFFER.match(cell):
            net = pin_net(modules, module, instance, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = pin_net(modules, module, instance, "A")
        elif cell in modules:
            sub_flops, sub_inversions, port = trace(modules, modules[cell], pin, f"{path}/{instance}")
            if not port.startswith("scan_in["):
                raise ValueError(f"{path}/{instance}: {pin} comes from port {port}")
            flops += sub_flops
            inversions += sub_inversions
            net = pin_net(modules, module, instance, port)
        else:
            raise ValueError(f"{path}: {net} is driven by {cell} {instance}")
    raise ValueError(f"{path}: no scan input found")


def read_chain_order(path):
    """Map length and flop names of each chain, scan_in side first."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                current = int(fields[1])
                chains[current] = (int(fields[2]), [])
            elif current is not None:
                chains[current][1].append(line.strip())
    return chains


def read_map(path):
    return {chain: [length, len(flops)] for chain, (length, flops) in read_chain_order(path).items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pe-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--pe-map", required=True)
    parser.add_argument("--cluster-map", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_netlist(arguments.pe_netlist)
    modules.update(read_netlist(arguments.cluster_netlist))
    mark_drivers(modules)
    for name in ("pe", "cluster"):
        if name not in modules:
            raise SystemExit(f"scan trace: module {name} not found in the netlists")
    cluster = modules["cluster"]

    # MAP LENGTHS
    pe_map = read_map(arguments.pe_map)
    cluster_map = read_map(arguments.cluster_map)
    expected = {}
    errors = 0
    for name, chains, indices in (("pe", pe_map, range(PE_CHAINS)), ("cluster", cluster_map, range(96, 106))):
        if sorted(chains) != list(indices):
            print(f"scan trace: {name} map lists chains {sorted(chains)}, expected {indices.start} to {indices.stop - 1}")
            errors += 1
        for index, (length, listed) in chains.items():
            if length != listed:
                print(f"scan trace: {name} map chain {index} gives length {length} but lists {listed} flops")
                errors += 1
    for pe in range(PE_COUNT):
        for chain in range(PE_CHAINS):
            if chain in pe_map:
                expected[pe * PE_CHAINS + chain] = pe_map[chain][0]
    for index, (length, _) in cluster_map.items():
        expected[index] = length

    # TRACE
    with open(arguments.out, "w") as out:
        for index in range(PE_COUNT * PE_CHAINS + 10):
            length = expected.get(index, 0)
            try:
                flops, inversions, port = trace(modules, cluster, f"scan_out[{index}]", f"scan_out[{index}]")
                if port != f"scan_in[{index}]":
                    raise ValueError(f"reaches {port}")
                note = "" if flops == length else ", differs"
                print(f"trace chain {index:3d}: {flops} flops, {inversions} inversions, map length {length}{note}")
            except ValueError as error:
                print(f"trace chain {index:3d}: FAIL {error}")
                errors += 1
                inversions = length
            out.write(f"{index:03x} {length:04x} {inversions & 1:x}\n")

    if errors:
        print(f"scan trace: {errors} errors")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import sys
from collections import defaultdict

from scan_trace import PE_CHAINS, PE_COUNT, read_chain_order

LISTED = 40


def read_map(path):
    return {chain: flops for chain, (_, flops) in read_chain_order(path).items()}


def read_responses(path):
    """Chain streams keyed by (pattern, chain), output words keyed by pattern."""
    streams = {}
    outputs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                streams[int(fields[1]), int(fields[2])] = fields[3]
            elif len(fields) == 3 and fields[0] == "outputs":
                outputs[int(fields[1])] = fields[2]
            else:
                raise SystemExit(f"SCAN-CAPTURE ERROR: {path} line {number} not read: {line.strip()[:60]}")
    return streams, outputs


def flop_name(pe_map, cluster_map, chain, position):
    """Flop that a stream bit comes from: bit s is the flop s places before scan_out."""
    if chain < PE_COUNT * PE_CHAINS:
        order = pe_map.get(chain % PE_CHAINS, [])
        where = f"pe {chain // PE_CHAINS}"
    else:
        order = cluster_map.get(chain, [])
        where = "top"
    if position >= len(order):
        return where, f"(shift {position}, past the chain)"
    return where, order[len(order) - 1 - position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--response", required=True)
    parser.add_argument("--pe-map", required=True)
    parser.add_argument("--cluster-map", required=True)
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--chains", type=int, default=106)
    arguments = parser.parse_args()

    pe_map = read_map(arguments.pe_map)
    cluster_map = read_map(arguments.cluster_map)
    reference, reference_outputs = read_responses(arguments.reference)
    response, response_outputs = read_responses(arguments.response)

    # COMPLETENESS
    wanted = {(pattern, chain) for pattern in range(arguments.patterns) for chain in range(arguments.chains)}
    errors = 0
    for name, streams, outputs in (("reference", reference, reference_outputs),
                                   ("response", response, response_outputs)):
        if set(streams) != wanted or set(outputs) != set(range(arguments.patterns)):
            print(f"SCAN-CAPTURE ERROR: the {name} does not hold {arguments.patterns} patterns of "
                  f"{arguments.chains} chains and outputs")
            errors += 1
    if errors:
        return 2
    unknown = sum(stream.count("x") + stream.count("z") for stream in reference.values())
    if unknown:
        print(f"SCAN-CAPTURE ERROR: the reference has {unknown} unknown bits")
        return 2

    # CHAINS
    bits = 0
    mismatches = 0
    by_flop = defaultdict(list)
    for key in sorted(wanted):
        pattern, chain = key
        expected, seen = reference[key], response[key]
        if len(expected) != len(seen):
            print(f"SCAN-CAPTURE ERROR: pattern {pattern} chain {chain} has {len(seen)} bits, "
                  f"the reference {len(expected)}")
            return 2
        bits += len(expected)
        for position, (want, got) in enumerate(zip(expected, seen)):
            if want != got:
                mismatches += 1
                by_flop[flop_name(pe_map, cluster_map, chain, position) + (chain,)].append((pattern, want, got))

    # PRIMARY OUTPUTS
    output_mismatches = 0
    for pattern in range(arguments.patterns):
        expected, seen = reference_outputs[pattern], response_outputs[pattern]
        bits += len(expected)
        wrong = [index for index, (want, got) in enumerate(zip(expected, seen)) if want != got]
        if len(expected) != len(seen):
            wrong.append(len(expected))
        if wrong:
            output_mismatches += len(wrong)
            print(f"pattern {pattern}: {len(wrong)} output bits differ, first at bit {len(expected) - 1 - wrong[0]}")

    # VERDICT
    for count, ((where, name, chain), hits) in enumerate(sorted(by_flop.items(), key=lambda item: -len(item[1]))):
        if count == LISTED:
            print(f"... and {len(by_flop) - LISTED} more flops")
            break
        first = hits[0]
        print(f"mismatch: {where} {name} (chain {chain}) in {len(hits)} of {arguments.patterns} patterns, "
              f"first pattern {first[0]} expected {first[1]} got {first[2]}")
    print(f"compared {arguments.patterns} patterns on {arguments.chains} chains, {bits} bits: "
          f"{mismatches} chain bits and {output_mismatches} output bits differ on {len(by_flop)} flops")
    if mismatches or output_mismatches:
        print(f"FAIL: {mismatches + output_mismatches} bits differ from the reference")
        return 1
    print("PASS: every captured bit matches the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())

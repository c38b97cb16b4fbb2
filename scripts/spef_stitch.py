#!/usr/bin/env python3
"""Joins a top level's SPEF and its hardened blocks' SPEF into one network per flat net.

OpenSTA keeps one parasitic network per flat net, found from the highest net that a driver reaches.
With the top's SPEF and each block's SPEF read on their own, a net that crosses a block's edge has
the top's wire only: the block's part of it, and the delay to every load on the far side of the
edge, are lost. This script writes the top's SPEF again with each such net joined: the block's
network for the port is added under the block's instance name, its port node becomes the top's
node of the instance pin, its internal nodes get numbers of their own, and its coupling to other
block nets is kept as capacitance to ground, as the timer treats it without crosstalk analysis.

    spef_stitch.py --top TOP.spef --block u_pe_0=PE.spef ... --out STITCHED.spef

Every instance named with --block must appear in the top's SPEF and every line must parse;
otherwise the script stops with an error and writes nothing. A port that has no net in the block's
SPEF (one that nothing inside reads) is listed.
"""

import argparse
import os
import sys


class SpefError(Exception):
    pass


def read_sections(path):
    """Returns (header lines, name map, lines after the name map)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = []
    index = 0
    while index < len(lines) and lines[index].strip() != "*NAME_MAP":
        header.append(lines[index])
        index += 1
    names = {}
    if index < len(lines):
        index += 1
        while index < len(lines):
            text = lines[index].strip()
            if text.startswith("*") and " " in text and not text.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                key, name = text.split(None, 1)
                names[key] = name
                index += 1
            elif not text:
                index += 1
            else:
                break
    return header, names, lines[index:]


def split_nets(lines, path):
    """Yields (kind, lines): ('text', [line]) outside nets and ('net', [lines]) for each D_NET."""
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("*D_NET"):
            start = index
            while index < len(lines) and lines[index].strip() != "*END":
                index += 1
            if index == len(lines):
                raise SpefError(f"{path}: D_NET without *END: {line}")
            yield "net", lines[start:index + 1]
            index += 1
        else:
            yield "text", [line]
            index += 1


def parse_net(lines, path):
    head = lines[0].split()
    if len(head) != 3:
        raise SpefError(f"{path}: cannot read '{lines[0]}'")
    net = {"name": head[1], "total": float(head[2]), "conn": [], "cap": [], "res": []}
    section = None
    for line in lines[1:-1]:
        text = line.strip()
        if not text:
            continue
        if text in ("*CONN", "*CAP", "*RES"):
            section = text[1:].lower()
            continue
        if section is None:
            raise SpefError(f"{path}: line outside a section in {net['name']}: '{text}'")
        fields = text.split()
        if section == "conn":
            if fields[0] not in ("*P", "*I") or len(fields) < 3:
                raise SpefError(f"{path}: cannot read connection '{text}' in {net['name']}")
            net["conn"].append(fields)
        elif section == "cap":
            if len(fields) == 3:
                net["cap"].append((fields[1], None, float(fields[2])))
            elif len(fields) == 4:
                net["cap"].append((fields[1], fields[2], float(fields[3])))
            else:
                raise SpefError(f"{path}: cannot read capacitance '{text}' in {net['name']}")
        else:
            if len(fields) != 4:
                raise SpefError(f"{path}: cannot read resistance '{text}' in {net['name']}")
            net["res"].append((fields[1], fields[2], float(fields[3])))
    return net


def expand(token, names):
    return names.get(token, token)


class Block:
    """One block SPEF: the network of the net on each port."""

    def __init__(self, path):
        self.path = path
        _, self.names, body = read_sections(path)
        self.port_nets = {}
        for kind, lines in split_nets(body, path):
            if kind != "net":
                continue
            net = parse_net(lines, path)
            ports = [expand(fields[1], self.names) for fields in net["conn"] if fields[0] == "*P"]
            net["ports"] = set(ports)
            for port in ports:
                if port in self.port_nets:
                    raise SpefError(f"{path}: port {port} is on two nets")
                self.port_nets[port] = net
        if not self.port_nets:
            raise SpefError(f"{path}: no net reaches a port")

    def own(self, node, net):
        """True for a node of the net itself: an internal node or one of its port nodes."""
        if ":" in node:
            return node.rsplit(":", 1)[0] == net["name"]
        return expand(node, self.names) in net["ports"]


def map_node(node, net, block, instance, pin_node, top_net, offset):
    """The name in the joined network of a block's node."""
    if ":" not in node:
        return pin_node
    owner, suffix = node.rsplit(":", 1)
    if owner == net["name"]:
        if not suffix.isdigit():
            raise SpefError(f"{block.path}: internal node {node} has no number")
        return f"{top_net}:{offset + int(suffix)}"
    return f"{instance}/{expand(owner, block.names)}:{suffix}"


def stitch(top_path, blocks, out_path):
    header, names, body = read_sections(top_path)
    instance_of = {}          # top token of an instance -> instance name, for the blocks named
    for token, name in names.items():
        if name in blocks:
            instance_of[token] = name
    for name in blocks:
        if name not in instance_of.values():
            raise SpefError(f"{top_path}: instance {name} is not in the name map")

    joined = 0
    parts = 0
    bare = set()
    temp = out_path + ".tmp"
    with open(temp, "w") as out:
        out.write("\n".join(header) + "\n*NAME_MAP\n")
        for token, name in names.items():
            out.write(f"{token} {name}\n")
        out.write("\n")
        for kind, lines in split_nets(body, top_path):
            if kind == "text":
                out.write(lines[0] + "\n")
                continue
            pins = []
            for line in lines:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "*I" and ":" in fields[1]:
                    owner, port = fields[1].rsplit(":", 1)
                    if owner in instance_of:
                        pins.append((fields[1], instance_of[owner], port))
            if not pins:
                out.write("\n".join(lines) + "\n")
                continue
            net = parse_net(lines, top_path)
            total = net["total"]
            conn = [" ".join(fields) for fields in net["conn"]]
            ground = {}
            coupling = []
            for node, other, value in net["cap"]:
                if other is None:
                    ground[node] = ground.get(node, 0.0) + value
                else:
                    coupling.append((node, other, value))
            res = list(net["res"])
            for number, (pin_node, instance, port) in enumerate(pins, start=1):
                block = blocks[instance]
                if port not in block.port_nets:
                    # A port that nothing inside reads has no net in the block's SPEF; a load
                    # left without a wire shows in the timer's annotation report.
                    bare.add(port)
                    continue
                part = block.port_nets[port]
                offset = 1000000 * number
                total += part["total"]
                for fields in part["conn"]:
                    if fields[0] == "*P":
                        continue
                    mapped = map_node(fields[1], part, block, instance, pin_node, net["name"], offset)
                    conn.append(" ".join([fields[0], mapped] + fields[2:]))
                for node, other, value in part["cap"]:
                    if other is not None and not block.own(node, part):
                        node = other
                    mapped = map_node(node, part, block, instance, pin_node, net["name"], offset)
                    ground[mapped] = ground.get(mapped, 0.0) + value
                for first, second, value in part["res"]:
                    res.append((map_node(first, part, block, instance, pin_node, net["name"], offset),
                                map_node(second, part, block, instance, pin_node, net["name"], offset), value))
                parts += 1
            joined += 1
            out.write(f"*D_NET {net['name']} {total:.6g}\n*CONN\n")
            out.write("\n".join(conn) + "\n*CAP\n")
            index = 1
            for node, value in ground.items():
                out.write(f"{index} {node} {value:.6g}\n")
                index += 1
            for node, other, value in coupling:
                out.write(f"{index} {node} {other} {value:.6g}\n")
                index += 1
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(res, start=1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n")
    if not joined:
        os.remove(temp)
        raise SpefError(f"{top_path}: no net reaches a block's pin")
    os.replace(temp, out_path)
    return joined, parts, sorted(bare)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    loaded = {}
    blocks = {}
    try:
        for entry in args.block:
            if "=" not in entry:
                raise SpefError(f"--block {entry}: not INSTANCE=SPEF")
            instance, path = entry.split("=", 1)
            if path not in loaded:
                loaded[path] = Block(path)
            blocks[instance] = loaded[path]
        joined, parts, bare = stitch(args.top, blocks, args.out)
    except (OSError, ValueError, SpefError) as error:
        print(f"FAIL spef_stitch: {error}")
        return 1
    print(f"spef_stitch: {joined} nets joined with {parts} block networks into {args.out}")
    if bare:
        print(f"spef_stitch: ports without a net in the block's SPEF: {' '.join(bare)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

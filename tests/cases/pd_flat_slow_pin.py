#!/usr/bin/env python3
import re
import sys

spef, instance, pin, scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
names = {}
in_map = False
in_net = False
target = None
lines = open(spef).read().split("\n")
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
        continue
    if in_map:
        match = re.match(r"(\*\d+) (\S+)$", line)
        if match:
            names[match.group(2)] = match.group(1)
        elif line.startswith("*"):
            in_map = False
key = names.get(instance, instance)
connection = f"*I {key}:{pin} "
out = []
net_lines = []
found = 0
for line in lines:
    if line.startswith("*D_NET"):
        in_net = True
        net_lines = [line]
        continue
    if in_net:
        net_lines.append(line)
        if line.startswith("*END"):
            in_net = False
            if any(entry.startswith(connection) for entry in net_lines):
                found += 1
                section = None
                for index, entry in enumerate(net_lines):
                    if entry.startswith("*"):
                        section = entry.split()[0]
                    elif section == "*RES" and entry.strip():
                        fields = entry.split()
                        fields[3] = f"{float(fields[3]) * scale:g}"
                        net_lines[index] = " ".join(fields)
            out.extend(net_lines)
        continue
    out.append(line)
if found != 1:
    sys.exit(f"{found} nets reach {instance}/{pin} in {spef}")
print("\n".join(out), end="")

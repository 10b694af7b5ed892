#!/usr/bin/env python3
# Undo one gate of the peek change in a DEF

import re
import sys

def_path, pins_path, gate = sys.argv[1:4]

# Find the pins that the gate took over, with their release 1.5 nets
moves = {}
for line in open(pins_path):
    if line.startswith("#") or not line.strip():
        continue
    pin, old_net, new_net = line.rstrip("\n").split("\t")
    if new_net == gate:
        inst, _, name = pin.rpartition("/")
        moves[(inst, name)] = old_net
if not moves:
    sys.exit(f"undo FAIL: no pin moved to {gate}")

# Move those connections back in the NETS section
text = open(def_path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
entries = re.split(r"(?<=;)\n", text[start:end])
by_name = {}
for index, entry in enumerate(entries):
    match = re.search(r"^\s*- (\S+)", entry, re.M)
    if match:
        by_name[match.group(1)] = index
for (inst, name), old_net in moves.items():
    connection = f"( {inst} {name} )"
    gate_index = by_name[gate]
    if connection not in entries[gate_index]:
        sys.exit(f"undo FAIL: {connection} is not on {gate}")
    entries[gate_index] = entries[gate_index].replace(connection, "", 1)
    old_index = by_name[old_net]
    entries[old_index] = re.sub(r"^(\s*- \S+)", lambda m: f"{m.group(1)} {connection}", entries[old_index], count=1, flags=re.M)
open(def_path, "w").write(text[:start] + "\n".join(entries) + text[end:])
print(f"undo: {len(moves)} pins of {gate} moved back in {def_path}")

#!/usr/bin/env python3
# Slack of the changed pins before and after the peek change

import sys

before_path, after_path = sys.argv[1:3]


def read(path):
    table = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        pin, setup, hold = line.rstrip("\n").split("\t")[:3]
        table[pin] = tuple(None if value == "constant" else float(value) for value in (setup, hold))
    return table


before = read(before_path)
after = read(after_path)
if set(before) != set(after):
    sys.exit(f"peek-slack FAIL: the tables hold different pins ({len(before)} and {len(after)})")

# Group the pins by what they serve
groups = {}
for line in open(after_path):
    if line.startswith("#") or not line.strip():
        continue
    pin, _, _, group = line.rstrip("\n").split("\t")[:4]
    groups.setdefault(group, []).append(pin)


def worst(table, pins, column):
    values = [table[p][column] for p in pins if table[p][column] is not None]
    return f"{min(values):+.1f}" if values else "constant"


print("peek-slack: group, pins, worst setup at SS before and after, worst hold at FF before and after (ps)")
for group in sorted(groups):
    pins = groups[group]
    print(f"peek-slack: {group}\t{len(pins)}\t{worst(before, pins, 0)}\t{worst(after, pins, 0)}"
          f"\t{worst(before, pins, 1)}\t{worst(after, pins, 1)}")
worst_setup = min(after[p][0] for p in after if after[p][0] is not None)
worst_hold = min(after[p][1] for p in after if after[p][1] is not None)
print(f"peek-slack: worst after the change: setup {worst_setup:+.1f} ps at SS, hold {worst_hold:+.1f} ps at FF")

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
        table[pin] = (float(setup), float(hold))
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
print("peek-slack: group, pins, worst setup at SS before and after, worst hold at FF before and after (ps)")
for group in sorted(groups):
    pins = groups[group]
    print(f"peek-slack: {group}\t{len(pins)}"
          f"\t{min(before[p][0] for p in pins):+.1f}\t{min(after[p][0] for p in pins):+.1f}"
          f"\t{min(before[p][1] for p in pins):+.1f}\t{min(after[p][1] for p in pins):+.1f}")
worst_setup = min(after[p][0] for p in after)
worst_hold = min(after[p][1] for p in after)
print(f"peek-slack: worst after the change: setup {worst_setup:+.1f} ps at SS, hold {worst_hold:+.1f} ps at FF")

#!/usr/bin/env python3
# Splice routed nets into a DEF

import sys

patched_path, routed_path, names_path, out_path = sys.argv[1:5]
names = {line.strip() for line in open(names_path) if line.strip()}


def net_entries(path):
    """Return the lines before NETS, the entries of NETS by name, and the rest."""
    head, entries, order, tail = [], {}, [], []
    section = "head"
    entry = []
    for line in open(path):
        if section == "head":
            head.append(line)
            if line.startswith("NETS "):
                section = "nets"
        elif section == "nets":
            if line.startswith("END NETS"):
                section = "tail"
                tail.append(line)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                entries[name] = entry
                order.append(name)
                entry = []
        else:
            tail.append(line)
    if section != "tail" or entry:
        sys.exit(f"splice FAIL: {path} has no complete NETS section")
    return head, entries, order, tail


# Take each changed net's entry from the routed DEF
head, patched, order, tail = net_entries(patched_path)
_, routed, _, _ = net_entries(routed_path)
missing = sorted(name for name in names if name not in routed or name not in patched)
if missing:
    sys.exit(f"splice FAIL: {len(missing)} changed nets are missing, first {missing[0]}")
unrouted = sorted(name for name in names if not any("ROUTED" in line for line in routed[name]))
with open(out_path, "w") as out:
    out.writelines(head)
    for name in order:
        out.writelines(routed[name] if name in names else patched[name])
    out.writelines(tail)
print(f"splice: {len(names)} routed nets spliced into {out_path}, {len(unrouted)} without wiring")

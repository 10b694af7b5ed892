#!/usr/bin/env python3
"""Hold buffers by class of path, and the scan links, from scripts/hold_buffers.tcl.

Usage: hold_buffers.py FOLDER CORNER NETLIST [USED_SPARES]

Reads FOLDER/buffers_MODE_CORNER.txt of the modes func, shift and capture,
and FOLDER/links_shift_CORNER.txt. A buffer takes its class from the worst
hold path through it in the first of these modes that times a path through
it, and each class is split by the end of that path, bits taken together.
The clk register-to-register class is also split by the units at the two
ends of that path. Every hold buffer of NETLIST must be in each list.
With USED_SPARES, the list of the spares that a change takes, the spare
delay cells in use are read from FOLDER/spare_delays_MODE_CORNER.txt and
listed apart, each with its gate; every spare delay cell of NETLIST whose
output is connected must be in each list.
"""

import re
import statistics
import sys

SPLIT_BY_UNIT = "register to register, clk"


def fail(message):
    print(f"hold-buffers FAIL: {message}")
    sys.exit(1)


def end_group(pin):
    """A hold path's end without its bit indices and cell suffix."""
    name, _, lib_pin = pin.partition("/")
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return f"{name}/{lib_pin}" if lib_pin else name


def read_rows(path, columns):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < columns:
                fail(f"{path}:{number}: {len(fields)} fields, expected {columns}")
            rows.append(fields)
    return rows


def spare_delays(folder, corner, text, used_spares, order):
    """Print the spare delay cells in use, each with the class of its worst hold path."""
    gates = {}
    for row in read_rows(used_spares, 5):
        gates[row[1]] = row[0]
    in_use = set()
    for name, pins in re.findall(r"^\s*HB\w+\s+(spare_x\d+_y\d+_delay_\d+)\s*\((.*?)\);", text, re.M | re.S):
        if re.search(r"\.Y\(\s*[^)\s]", pins):
            in_use.add(name)
    modes = {}
    for mode in order:
        rows = read_rows(f"{folder}/spare_delays_{mode}_{corner}.txt", 9)
        modes[mode] = {row[0]: row for row in rows}
        if set(modes[mode]) != in_use:
            fail(f"the {mode} list has {len(modes[mode])} spare delay cells in use, the netlist {len(in_use)}")

    print()
    print(f"Spare delay cells in use at {corner}, apart from the hold buffers ({len(in_use)} in the netlist)")
    if not in_use:
        print("  none")
    for name in sorted(in_use):
        mode, row = "none", modes["func"][name]
        for candidate in order:
            if modes[candidate][name][1] != "untimed":
                mode, row = candidate, modes[candidate][name]
                break
        label = row[1].replace("+", " ") if mode != "none" else "untimed in every mode"
        path = f"{row[2]} ps, {row[3]} -> {row[4]}" if mode != "none" else "no timed path"
        print(f"  {name} ({gates.get(name, 'not in the list')})  {mode:<7}  {label}; {path}")
        if name not in gates:
            fail(f"spare delay cell {name} is in use but not in {used_spares}")


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: hold_buffers.py FOLDER CORNER NETLIST [USED_SPARES]")
    folder, corner, netlist = sys.argv[1:4]
    used_spares = sys.argv[4] if len(sys.argv) == 5 else None
    with open(netlist) as handle:
        text = handle.read()
    placed = set(re.findall(r"^\s*\S+\s+((?:hold|ring_reset_delay)\d+)\s*\(", text, re.M))
    if not placed:
        fail(f"{netlist} holds no hold buffer")

    modes = {}
    order = ("func", "shift", "capture")
    for mode in order:
        rows = read_rows(f"{folder}/buffers_{mode}_{corner}.txt", 9)
        modes[mode] = {row[0]: row for row in rows}
        if set(modes[mode]) != placed:
            fail(f"the {mode} list has {len(modes[mode])} buffers, the netlist {len(placed)}")

    classes = {}
    for name in sorted(placed):
        mode, row = "none", modes["func"][name]
        for candidate in order:
            if modes[candidate][name][1] != "untimed":
                mode, row = candidate, modes[candidate][name]
                break
        label = row[1].replace("+", " ") if mode != "none" else "untimed in every mode"
        entry = classes.setdefault((label, mode), {"count": 0, "worst": None, "ends": {}, "units": {}})
        entry["count"] += 1
        if mode != "none":
            group = entry["ends"].setdefault(end_group(row[4]), [0, set()])
            group[0] += 1
            group[1].add(row[4])
        if label == SPLIT_BY_UNIT:
            pair = f"{row[7]} -> {row[8]}"
            entry["units"][pair] = entry["units"].get(pair, 0) + 1
        if row[2] != "na" and (entry["worst"] is None or float(row[2]) < float(entry["worst"][2])):
            entry["worst"] = row

    print(f"Hold buffers at {corner} by class of path ({len(placed)} in the netlist)")
    print(f"{'count':>6}  {'mode':<7}  class; worst hold path through one (slack ps, from, to)")
    for (label, mode), entry in sorted(classes.items(), key=lambda item: -item[1]["count"]):
        worst = entry["worst"]
        path = f"{worst[2]} ps, {worst[3]} -> {worst[4]}" if worst else "no timed path"
        print(f"{entry['count']:>6}  {mode:<7}  {label}; {path}")
        ends = sorted(entry["ends"].items(), key=lambda item: -item[1][0])
        for group, (count, pins) in ends[:8]:
            print(f"{count:>14}  at {len(pins)} ends {group}")
        if len(ends) > 8:
            rest = ends[8:]
            print(f"{sum(item[1][0] for item in rest):>14}  at {sum(len(item[1][1]) for item in rest)} ends"
                  f" of {len(rest)} other groups")
        if entry["units"]:
            print(f"{'':>14}  by start unit -> end unit:")
            for pair, count in sorted(entry["units"].items(), key=lambda item: (-item[1], item[0])):
                print(f"{count:>14}  {pair}")
            if sum(entry["units"].values()) != entry["count"]:
                fail(f"the units of {label} hold {sum(entry['units'].values())} buffers, the class {entry['count']}")
    total = sum(entry["count"] for entry in classes.values())
    if total != len(placed):
        fail(f"the classes hold {total} buffers, the netlist {len(placed)}")
    if used_spares:
        spare_delays(folder, corner, text, used_spares, order)

    print()
    print(f"Scan links in shift mode at {corner}, by tree (from -> to)")
    print("links, links on one clock leaf, padded links, hold buffers; clock-pin skew (capture - launch, ps)"
          " p10/p50/p90/max; SI hold slack min/p10 (ps)")
    links = read_rows(f"{folder}/links_shift_{corner}.txt", 9)
    groups = {}
    for row in links:
        groups.setdefault(f"{row[3]} -> {row[2]}", []).append(row)
    for key in sorted(groups):
        rows = groups[key]
        skews = sorted(float(row[6]) for row in rows if row[6] != "na")
        slacks = sorted(float(row[7]) for row in rows if row[7] != "untimed")
        same = sum(int(row[8]) for row in rows)
        padded = sum(1 for row in rows if int(row[4]) > 0)
        buffers = sum(int(row[4]) for row in rows)
        skew = "/".join(f"{skews[int(q * (len(skews) - 1))]:.1f}" for q in (0.1, 0.5, 0.9, 1.0)) if skews else "n/a"
        slack = f"{slacks[0]:.1f}/{slacks[len(slacks) // 10]:.1f}" if slacks else "untimed"
        print(f"  {key}: {len(rows)} links, {same} on one leaf, {padded} padded, {buffers} hold buffers;"
              f" skew {skew}; slack {slack}")
        if len(skews) > 1 and padded:
            padded_skews = [float(row[6]) for row in rows if row[6] != "na" and int(row[4]) > 0]
            plain_skews = [float(row[6]) for row in rows if row[6] != "na" and int(row[4]) == 0]
            if padded_skews and plain_skews:
                print(f"    mean skew {statistics.mean(padded_skews):.1f} ps on padded links,"
                      f" {statistics.mean(plain_skews):.1f} ps on the others;"
                      f" {sum(1 for row in rows if int(row[4]) > 0 and int(row[8]))} padded links on one leaf")
    print("hold-buffers: done")


if __name__ == "__main__":
    main()

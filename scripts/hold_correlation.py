#!/usr/bin/env python3
"""Hold slack at FF as the routed stages see it, beside sign-off's, by class of end.

Usage: hold_correlation.py [--count N] [--target PS] FLOW_DIR SIGNOFF_DIR MODE...

FLOW_DIR holds MODE.tsv for each MODE, written by tools/hold_correlation.tcl.
SIGNOFF_DIR is the folder of a sign-off run, whose timing/MODE/FF/sta.tsv
holds sign-off's slack at every end. Each class lists its N worst ends by
sign-off's slack. The difference is the flow's slack less sign-off's, so a
positive one is a flow that sees more slack than sign-off. The margin that a
class needs is the target plus the largest difference at those ends.
"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"hold-correlation FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def read_flow(path):
    """The flow's ends: {end: (class, start, slack ps)}, and {clock: reference pin}."""
    if not path.is_file():
        fail(f"{path} does not exist")
    ends, references, mode, buffers = {}, {}, None, None
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        if line.startswith("# mode "):
            mode = line.split()[2]
        elif line.startswith("# hold_buffers "):
            buffers = int(number(line.split()[2], where))
        elif line.startswith("# reference "):
            words = line.split()
            if len(words) != 4:
                fail(f"{where}: can't read the reference line")
            references[words[2]] = words[3]
        elif line.startswith("# class "):
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{where}: expected 6 fields, found {len(fields)}")
            if fields[1] in ends:
                fail(f"{where}: end {fields[1]} is listed twice")
            ends[fields[1]] = (fields[0], fields[2], number(fields[5], where))
    if mode is None or buffers is None:
        fail(f"{path} lacks its mode or hold buffer line")
    if not ends:
        fail(f"{path} lists no hold end")
    return mode, ends, references, buffers


def read_signoff(path):
    """Sign-off's hold ends: {end: slack ps}, {clock: reference pin}, and the count of hold buffers."""
    if not path.is_file():
        fail(f"{path} does not exist")
    ends, references, ended, buffers = {}, {}, False, 0
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 2 and fields[1] == "min":
            if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
                fail(f"{where}: can't read the hold slack line")
            if fields[5] in ends:
                fail(f"{where}: end {fields[5]} is listed twice")
            ends[fields[5]] = number(fields[4], where) * 1000
        elif fields[0] == "nearest":
            clock, _, pin = fields[1].partition(",")
            if len(fields) != 2 or not pin:
                fail(f"{where}: can't read the reference line")
            references[clock] = pin
        elif fields[0] == "cell":
            buffers += sum(1 for name in fields[3:] if re.fullmatch(r"hold\d+", name))
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path} stops before its end line; the sign-off session did not finish")
    if not ends:
        fail(f"{path} lists no hold end")
    return ends, references, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=20, help="worst ends listed in each class (20)")
    parser.add_argument("--target", type=float, default=5.0, help="hold slack that sign-off must keep, ps (5)")
    parser.add_argument("flow", type=Path)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("modes", nargs="+")
    options = parser.parse_args()

    summary = []
    for mode in options.modes:
        flow_mode, flow, flow_references, flow_buffers = read_flow(options.flow / f"{mode}.tsv")
        if flow_mode != mode:
            fail(f"{options.flow / f'{mode}.tsv'} is of mode {flow_mode}")
        signoff, signoff_references, signoff_buffers = read_signoff(
            options.signoff / "timing" / mode / "FF" / "sta.tsv")
        if flow_buffers != signoff_buffers:
            fail(f"{mode}: the flow's layout has {flow_buffers} hold buffers, the signed-off one {signoff_buffers};"
                 " the two are not the same layout")
        missing = sorted(set(signoff) - set(flow))
        extra = sorted(set(flow) - set(signoff))
        if missing or extra:
            for end in missing[:10]:
                print(f"hold-correlation: {mode}: sign-off times {end}, the flow does not")
            for end in extra[:10]:
                print(f"hold-correlation: {mode}: the flow times {end}, sign-off does not")
            fail(f"{mode}: {len(missing)} ends of sign-off and {len(extra)} of the flow have no match")

        print(f"\n== {mode}: {len(flow)} hold ends at FF")
        for clock in sorted(set(flow_references) | set(signoff_references)):
            print(f"reference register of {clock}: flow {flow_references.get(clock, 'none')},"
                  f" sign-off {signoff_references.get(clock, 'none')}")

        classes = {}
        for end, (name, start, slack) in flow.items():
            classes.setdefault(name, []).append((signoff[end], slack, end, start))
        for name in sorted(classes):
            rows = sorted(classes[name])
            worst = rows[:options.count]
            differences = [flow_slack - signoff_slack for signoff_slack, flow_slack, _, _ in worst]
            print(f"\n{mode} {name}: {len(rows)} ends, the {len(worst)} worst by sign-off's slack (ps)")
            print(f"  {'flow':>8} {'sign-off':>8} {'diff':>7}  end (start)")
            for (signoff_slack, flow_slack, end, start), difference in zip(worst, differences):
                print(f"  {flow_slack:8.2f} {signoff_slack:8.2f} {difference:+7.2f}  {end} ({start})")
            mean, largest = statistics.mean(differences), max(differences)
            print(f"  difference: mean {mean:+.2f}, worst {largest:+.2f}")
            summary.append((name, mode, len(rows), rows[0][0], min(row[1] for row in rows), mean, largest))

    print(f"\n== Summary: flow less sign-off at each class's {options.count} worst ends (ps)")
    print(f"{'class':<22} {'mode':<8} {'ends':>6} {'worst so':>9} {'worst flow':>10} {'mean':>7} {'worst':>7}"
          f" {'margin':>7}")
    for name, mode, ends, worst_signoff, worst_flow, mean, largest in summary:
        margin = math.ceil(2 * (options.target + largest)) / 2
        print(f"{name:<22} {mode:<8} {ends:>6} {worst_signoff:>9.2f} {worst_flow:>10.2f} {mean:>+7.2f}"
              f" {largest:>+7.2f} {margin:>7.1f}")
    print(f"margin: the flow's slack that keeps {options.target:g} ps at sign-off, to the next 0.5 ps")
    print("hold-correlation: done")


if __name__ == "__main__":
    main()

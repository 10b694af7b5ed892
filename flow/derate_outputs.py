"""Clock-to-output derates of a timing view."""

import re
import sys
from pathlib import Path

library, constraints = map(Path, sys.argv[1:])

# Read the global derates of the constraints
# Every cell and net on a clock-to-output path takes the same derate, so a
# single factor a side scales the whole path. Stop where they differ.
derates = {}
for found in re.finditer(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$",
                         constraints.read_text(), re.M):
    side, factor, kind = found.groups()
    derates.setdefault(side, {})[kind] = float(factor)
for side in ("early", "late"):
    factors = set(derates.get(side, {}).values())
    if len(derates.get(side, {})) != 2 or len(factors) != 1:
        sys.exit(f"derate_outputs: {constraints.name} needs one {side} derate on cells and nets, "
                 f"not {derates.get(side)}")
early, late = derates["early"]["cell_delay"], derates["late"]["cell_delay"]


# Scale the clock-to-output tables
# The view holds the derates in its setup and hold checks but leaves the
# clock-to-output arcs underated, which put the slow view's minimum
# clock-to-output up to 43 ps above the block's own and hid that much hold
# at the top. Early arcs are the groups with an sdf_cond.
def scale_values(body, factor):
    def scale_row(row):
        numbers = [f"{float(value) * factor:.2f}" for value in row.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-+\d.eE,\s]+)"', scale_row, body)


counts = {"early": 0, "late": 0}


def scale_arc(arc):
    text = arc.group(0)
    if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", text):
        return text
    side = "early" if "sdf_cond" in text else "late"
    counts[side] += 1
    factor = early if side == "early" else late
    return re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\()([^)]*)(\))",
                  lambda table: table.group(1) + scale_values(table.group(2), factor) + table.group(3), text)


text = library.read_text()
scaled = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", scale_arc, text)
if counts["early"] != counts["late"] or not counts["late"]:
    sys.exit(f"derate_outputs: {library.name} has {counts['late']} late and {counts['early']} early "
             "clock-to-output arcs, which should pair up")
library.write_text(scaled)
print(f"derate_outputs: scaled {counts['late']} late clock-to-output arcs by {late} and "
      f"{counts['early']} early ones by {early} in {library.name}")

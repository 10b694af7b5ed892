#!/usr/bin/env python3
"""Activity of the sustained workload for the static drop."""

import argparse
import fnmatch
import re
import sys

# Rows of each table, first match wins
FLOP_ROWS = [
    "g_shard.u_shard.s1_bucket_row g_shard.u_shard.wb_bucket_row",
    "g_shard.u_shard.wb_key_row",
    "g_shard.u_shard.wb_evict_key",
    "g_shard.u_shard.*recency*",
    "g_shard.u_shard.read_cycle",
    "g_shard.u_shard.s[01]_* g_shard.u_shard.wb_*",
    "g_shard.u_shard.u_queue.g_entry.*",
    "g_shard.u_shard.u_queue.*",
    "g_shard.u_shard.u_rsp_fifo.g_entry.*",
    "g_shard.u_shard.u_evict_fifo.g_entry.*",
    "g_shard.u_shard.u_free_list.store_addr",
    "g_shard.u_shard.u_free_list.store_wdata",
    "g_shard.u_shard.u_hazard.*",
    "g_shard.u_shard.*",
    "u_req_stage.head_key",
    "u_hash_unit.hash_*",
    "u_rsp_merge.rsp_handle",
    "u_rsp_merge.*",
    "u_evict_merge.*",
    "u_ring_node.*",
    "*",
]
GATE_ROWS = [
    "g_shard.u_shard.u_s1_gate.u_icg g_shard.u_shard.u_s1_key_gate.u_icg",
    "g_shard.u_shard.u_wb_gate.u_icg",
    "g_shard.u_shard.u_queue.g_entry.u_gate.u_icg",
    "g_shard.u_shard.u_rsp_fifo.g_entry.u_gate.u_icg",
    "g_shard.u_shard.u_evict_fifo.g_entry.u_gate.u_icg",
]
INPUT_ROWS = ["req_key*", "req_tag*", "req_op*", "ring_in_*"]
MACRO_ROWS = [
    r"\.u_key[01]\.u_ram$",
    r"\.u_bucket_hi\.u_ram$",
    r"\.u_bucket_lo\.u_ram$",
    r"\.u_recency\.u_ram$",
    r"\.u_free_list\.u_store\.u_ram$",
]

INSTANCE = re.compile(r"\s*(\w+)\s+\\?(\S+)\s*\(\s*$")
INPUT = re.compile(r"\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;")
VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")
TIMESCALE = re.compile(r"\$timescale\s*(1|10|100)\s*(fs|ps|ns|us)\s*\$end")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
SECTIONS = ("$date", "$version", "$comment", "$timescale")
LEVEL = str.maketrans("01xz", "0100")
KNOWN = str.maketrans("01xz", "1100")


def fail(message):
    print(f"activity FAIL: {message}")
    sys.exit(1)


def first_row(rows, name, match=fnmatch.fnmatchcase):
    for index, patterns in enumerate(rows):
        if any(match(name, pattern) for pattern in patterns.split()):
            return index
    return None


# Read the run and its window from the bench log
def read_run(path):
    with open(path) as log:
        text = log.read()
    run = re.search(r"test (\w+), seed (\d+), core period ([0-9.]+) ns", text)
    start = re.search(r"^FIGURE measure_start_ns ([0-9.]+)$", text, re.M)
    end = re.search(r"^FIGURE measure_end_ns ([0-9.]+)$", text, re.M)
    if not run:
        fail(f"{path} names no test, seed and core period")
    if not start or not end or float(end[1]) <= float(start[1]):
        fail(f"{path} gives no measured window")
    return run[1], int(run[2]), float(run[3]), float(start[1]), float(end[1])


# Read the flops, clock gates, macros and inputs of the netlist
def read_netlist(path):
    cells = {"flop": [], "gate": [], "macro": [], "input": []}
    with open(path) as netlist:
        for line in netlist:
            found = INPUT.match(line)
            if found:
                cells["input"].append(found[1])
                continue
            found = INSTANCE.match(line)
            if not found:
                continue
            cell, name = found[1], found[2].split("$")[0]
            if cell.startswith(("DFF", "SDF")):
                cells["flop"].append(name)
            elif cell.startswith("ICG"):
                cells["gate"].append(name)
            elif cell.startswith("fakeram"):
                cells["macro"].append(name)
    if not cells["flop"]:
        fail(f"{path} has no flops")
    return cells


# Read the VCD header: path of each signal to its code, width and lowest index
def read_header(vcd):
    signals, scopes, tick_ns, section = {}, [], None, ""
    for line in vcd:
        words = line.split()
        if section or words[:1] and words[0] in SECTIONS:
            section += line
            if "$end" not in line:
                continue
            found = TIMESCALE.match(section.strip())
            if section.startswith("$timescale"):
                if not found:
                    fail(f"unparsed VCD timescale: {' '.join(section.split())}")
                tick_ns = int(found[1]) * UNIT_NS[found[2]]
            section = ""
        elif not words:
            continue
        elif words[0] == "$scope" and len(words) == 4:
            scopes.append(words[2])
        elif words[0] == "$upscope" and scopes:
            scopes.pop()
        elif words[0] == "$var" and VAR.fullmatch(" ".join(words)):
            width, code, name, high, low = VAR.fullmatch(" ".join(words)).groups()
            low = int(low if low is not None else high or 0)
            signals[".".join(scopes + [name])] = (code, int(width), low)
        elif words[0] == "$enddefinitions":
            break
        else:
            fail(f"unparsed VCD line: {line.strip()}")
    if tick_ns is None:
        fail("the VCD has no timescale")
    return signals, tick_ns


# Watched bits of each VCD code, as a mask for each group
class Activity:
    def __init__(self, signals, scope):
        self.signals = signals
        self.scope = scope
        self.widths = {code: width for code, width, _ in signals.values()}
        self.watch = {}
        self.bits = {}

    def add(self, group, path, index=None):
        signal = self.signals.get(f"{self.scope}.{path}")
        if signal is None:
            return False
        code, width, low = signal
        if index is None:
            mask, count = (1 << width) - 1, width
        elif 0 <= index - low < width:
            mask, count = 1 << (index - low), 1
        else:
            return False
        masks = self.watch.setdefault(code, {})
        masks[group] = masks.get(group, 0) | mask
        self.bits[group] = self.bits.get(group, 0) + count
        return True

    # Take a flop's bit of a vector, or else a one-bit signal of its own name
    def add_register(self, group, name):
        path, bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
        if bit is not None and self.add(group, path, int(bit)):
            return True
        signal = self.signals.get(f"{self.scope}.{name}")
        return signal is not None and signal[1] == 1 and self.add(group, name)

    # Count transitions and high time of the watched bits in the window
    def scan(self, vcd, start, end):
        toggles = dict.fromkeys(self.bits, 0)
        high = dict.fromkeys(self.bits, 0)
        state = {}
        time = 0

        def change(code, value):
            if code not in self.widths:
                fail(f"VCD code {code} is not declared")
            if code not in self.watch:
                return
            width = self.widths[code]
            if len(value) < width and value[0] in "xz":
                value = value[0] * (width - len(value)) + value
            level = int(value.translate(LEVEL), 2)
            known = int(value.translate(KNOWN), 2)
            if code in state:
                old_level, old_known, since = state[code]
                span = min(time, end) - max(since, start)
                moved = (old_level ^ level) & old_known & known if start <= time < end else 0
                for group, mask in self.watch[code].items():
                    high[group] += (old_level & old_known & mask).bit_count() * max(span, 0)
                    toggles[group] += (moved & mask).bit_count()
            state[code] = (level, known, time)

        for line in vcd:
            words = line.split()
            if line.startswith("#") and line[1:].strip().isdigit():
                time = int(line[1:])
                if time >= end:
                    break
            elif line[:1] in "01xzXZ" and len(words) == 1 and len(line.strip()) > 1:
                change(line[1:].strip(), line[0].lower())
            elif line.startswith("b") and len(words) == 2 and re.fullmatch(r"b[01xzXZ]+", words[0]):
                change(words[1], words[0][1:].lower())
            elif line.startswith(("r", "R")) and len(words) == 2:
                continue
            elif words and words[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                fail(f"unparsed VCD line: {line.strip()}")
        else:
            fail(f"the VCD ends at tick {time}, before the window does")

        # Close the high time at the end of the window
        for code, (level, known, since) in state.items():
            for group, mask in self.watch[code].items():
                high[group] += (level & known & mask).bit_count() * max(end - max(since, start), 0)
        return toggles, high


def table_lines(name, rows, figures, formats):
    width = max(len(patterns) for patterns in rows) + 5
    lines = [f"set {name} {{"]
    for patterns, values in zip(rows, figures):
        text = " ".join(format(value, spec) for value, spec in zip(values, formats))
        lines.append(f"  {{{patterns}}}".ljust(width) + " " + text)
    return lines + ["}"]


def measure(args):
    print(f"activity: reading the run from {args.log}")
    test, seed, period, start_ns, end_ns = read_run(args.log)
    cycles = round((end_ns - start_ns) / period)
    print(f"activity: +test={test} +seed={seed}, window {start_ns} to {end_ns} ns, {cycles} core cycles")

    print(f"activity: reading {args.netlist}")
    cells = read_netlist(args.netlist)
    print("activity: " + ", ".join(f"{len(names)} {kind}s" for kind, names in cells.items()))

    print(f"activity: reading the header of {args.vcd}")
    vcd = open(args.vcd)
    signals, tick_ns = read_header(vcd)
    print(f"activity: {len(signals)} signals in the VCD")
    activity = Activity(signals, args.scope)

    # Group the netlist's flops, gates, macros and inputs by row
    for name in cells["flop"]:
        row = first_row(FLOP_ROWS, re.sub(r"\[\d+\]", "", name))
        if not activity.add_register(("flop", row), name):
            fail(f"flop {name} has no signal in the VCD")
    for name in cells["gate"]:
        row = first_row(GATE_ROWS, re.sub(r"\[\d+\]", "", name))
        if row is not None and not activity.add(("gate", row), f"{name}.GCLK"):
            fail(f"clock gate {name} has no GCLK in the VCD")
    for name in cells["macro"]:
        row = first_row(MACRO_ROWS, name, lambda text, pattern: re.search(pattern, text))
        if row is None:
            fail(f"macro {name} matches no row")
        if not (activity.add(("read", row), f"{name}.rd_out") and activity.add(("enable", row), f"{name}.ce_in")):
            fail(f"macro {name} has no rd_out or ce_in in the VCD")
    for port in cells["input"]:
        row = first_row(INPUT_ROWS, port)
        if row is not None and not activity.add(("input", row), port):
            fail(f"input {port} has no signal in the VCD")
    tables = {"flop": FLOP_ROWS, "gate": GATE_ROWS, "input": INPUT_ROWS, "read": MACRO_ROWS}
    for kind, rows in tables.items():
        for row, patterns in enumerate(rows):
            if (kind, row) not in activity.bits:
                fail(f"{kind} row {{{patterns}}} matches nothing in the netlist")
            print(f"activity: {kind} row {{{patterns}}} has {activity.bits[(kind, row)]} bits")

    print(f"activity: counting transitions from {start_ns} to {end_ns} ns")
    start, end = round(start_ns / tick_ns), round(end_ns / tick_ns)
    toggles, high = activity.scan(vcd, start, end)
    vcd.close()

    # Mean transitions per bit and core cycle, and mean high share per bit
    def figures(kind, rows, *shares):
        return [(toggles[(kind, row)] / activity.bits[(kind, row)] / cycles,
                 *(high[(group, row)] / activity.bits[(group, row)] / (end - start) for group in shares))
                for row in range(len(rows))]

    lines = [
        "# Activity of the sustained workload",
        "# Generated by scripts/workload_activity.py through make ir-activity, so",
        "# it must not be edited by hand. Measured on the RTL testbench's run",
        f"# +test={test} +seed={seed} over its window from {start_ns} to {end_ns} ns",
        f"# ({cycles} core cycles of {period} ns), for the flops, clock gates and",
        "# macros of the synthesized netlist.",
        "",
        "# Flops: transitions per core cycle, high share",
        *table_lines("flop_rates", FLOP_ROWS, figures("flop", FLOP_ROWS, "flop"), (".3f", ".2f")),
        "",
        "# Clock gates: transitions of the gated clock per core cycle, high share",
        "# A gate that no row names is taken as always open.",
        *table_lines("gate_rates", GATE_ROWS + ["*"], figures("gate", GATE_ROWS, "gate") + [(2.0, 0.5)],
                     (".3f", ".3f")),
        "",
        "# Inputs: transitions per core cycle, high share",
        *table_lines("input_rates", INPUT_ROWS, figures("input", INPUT_ROWS, "input"), (".3f", ".2f")),
        "",
        "# Macros: read data transitions per core cycle, read data high share,",
        "# chip enable share",
        *table_lines("macro_rates", MACRO_ROWS, figures("read", MACRO_ROWS, "read", "enable"),
                     (".3f", ".2f", ".3f")),
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[7:]))
    print(f"activity: wrote {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="VCD of the RTL testbench's workload run")
    parser.add_argument("log", help="log of the same run, with the measured window")
    parser.add_argument("netlist", help="synthesized netlist that names the flops, clock gates and macros")
    parser.add_argument("output", help="Tcl file to write")
    parser.add_argument("--scope", default="phyllite_lru_tb.dut", help="design instance in the VCD")
    args = parser.parse_args()
    try:
        measure(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()

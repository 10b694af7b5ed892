"""Hand-off view check."""

import argparse
import fnmatch
import re
import statistics
import sys
from pathlib import Path

DESIGN = "phyllite_lru"
GDS_HEADER = b"\x00\x06\x00\x02"

# Clock of each input in each mode
# None marks an input that the mode holds by case analysis, which must have
# no input delay and no setup or hold arc. scan_en is held in func and shift
# but is timed on clk in capture, to every scan flop and clock gate.
FUNCTIONAL_INPUTS = ("req_valid", "req_key*", "req_op*", "req_tag*", "rsp_ready", "evict_ready")
INPUT_CLOCKS = {
    mode: {**dict.fromkeys(FUNCTIONAL_INPUTS, "clk"), "ring_in_*": ring, "scan_in*": "clk",
           "scan_mode": None, "scan_en": enable}
    for mode, ring, enable in (("func", "ring_clk", None), ("shift", "clk", None), ("capture", "clk", "clk"))
}
CASES = {
    "func": {"scan_mode": "0", "scan_en": "0"},
    "shift": {"scan_mode": "1", "scan_en": "1"},
    "capture": {"scan_mode": "1"},
}

results = {"passed": 0, "failed": 0}


def report(ok, message):
    results["passed" if ok else "failed"] += 1
    print(f"handoff: {'ok' if ok else 'FAIL'} {message}", flush=True)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def netlist_ports(path):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{DESIGN}\b", text, re.M)
    if not start:
        raise ValueError(f"{path.name} has no module {DESIGN}")
    end = text.find("endmodule", start.end())
    ports = set()
    for line in text[start.end():end].splitlines():
        if not re.match(r"\s*(input|output|inout)\b", line):
            continue
        found = re.match(r"\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);\s*$", line)
        if not found:
            raise ValueError(f"{path.name}: unparsed port line: {line.strip()}")
        msb, lsb, names = found.groups()
        for name in names.split(","):
            ports.update(bits(name.strip(), msb, lsb))
    if not ports:
        raise ValueError(f"{path.name}: module {DESIGN} has no ports")
    return ports


def stack_below(tech_lef, top_layer):
    layers = re.findall(r"^LAYER\s+(\S+)", tech_lef.read_text(), re.M)
    if top_layer not in layers:
        raise ValueError(f"{tech_lef.name} has no layer {top_layer}")
    return layers[:layers.index(top_layer) + 1], layers[layers.index(top_layer) + 1:]


def read_abstract(path):
    pins = {}
    pin = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = pins.setdefault(words[1], {"use": None, "layers": set()})
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and layer:
            pin["layers"].add(layer)
    return pins


def check_abstract(path, tech_lef, top_layer, ports):
    allowed, above = stack_below(tech_lef, top_layer)
    text = path.read_text()
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
    if not layers:
        report(False, f"{path.name} names no layer")
        return
    high = [layer for layer in above if layer in layers]
    foreign = sorted(layers - set(allowed) - set(above))
    if high:
        report(False, f"{path.name} names {' '.join(high)} above {top_layer}")
    if foreign:
        report(False, f"{path.name} names {' '.join(foreign)}, which the kit lacks")
    if not high and not foreign:
        report(True, f"{path.name} names {len(layers)} layers, none above {top_layer}")
    report(re.search(rf"^MACRO\s+{DESIGN}\s*$", text, re.M) is not None
           and re.search(r"^\s*CLASS\s+BLOCK\s*;", text, re.M) is not None,
           f"{path.name} holds the block {DESIGN}")

    pins = read_abstract(path)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None:
            report(False, f"{path.name} has no {supply} pin")
        else:
            report(pin["use"] == use and top_layer in pin["layers"],
                   f"{path.name} pin {supply} is used as {pin['use']} on {' '.join(sorted(pin['layers']))}")
    signals = set(pins) - {"VDD", "VSS"}
    compare_ports(path.name, signals, ports)


def compare_ports(name, found, ports):
    missing = sorted(ports - found)
    extra = sorted(found - ports)
    if missing:
        report(False, f"{name} lacks {' '.join(missing[:8])}{' ...' if len(missing) > 8 else ''} "
               f"({len(missing)} of {len(ports)} ports)")
    if extra:
        report(False, f"{name} has {len(extra)} pins that the netlist lacks, such as {extra[0]}")
    if not missing and not extra:
        report(True, f"{name} has the block's {len(ports)} ports")


def groups(text, keyword):
    """Name and body of each group KEYWORD(name) { ... }."""
    for found in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{{", text):
        depth = 1
        index = found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found.group(1), text[found.end():index - 1]


def clock_to_output(body):
    for timing in body.split("timing()")[1:]:
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", timing):
            found = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\(\s*\"\s*([-+\d.eE]+)", timing)
            if found:
                return float(found.group(1))
    return None


def input_clocks(mode, names):
    """Clock or None of each listed input among NAMES."""
    clocks = {}
    for name in names:
        for pattern, clock in INPUT_CLOCKS[mode].items():
            if fnmatch.fnmatchcase(name, pattern):
                clocks[name] = clock
                break
    return clocks


def check_input_arcs(path, mode, pins):
    inputs = [name for name, body in pins.items() if re.search(r"direction\s*:\s*input\s*;", body)]
    clocks = input_clocks(mode, inputs)
    wrong = []
    for name, clock in sorted(clocks.items()):
        arcs = set()
        for timing in pins[name].split("timing()")[1:]:
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', timing)
            kind = re.search(r"timing_type\s*:\s*((?:setup|hold)_\w+)\s*;", timing)
            if related and kind:
                arcs.add((related.group(1), kind.group(1)))
        if clock is None:
            if arcs:
                wrong.append(f"{name} has {' '.join(sorted(kind for _, kind in arcs))} arcs, "
                             f"though {mode} holds it constant")
            continue
        for kind in ("setup_rising", "hold_rising"):
            if (clock, kind) not in arcs:
                wrong.append(f"{name} lacks a {kind} arc to {clock}")
        others = sorted({related for related, _ in arcs} - {clock})
        if others:
            wrong.append(f"{name} has arcs to {' '.join(others)} besides {clock}")
    for line in wrong[:8]:
        report(False, f"{path.name}: {line}")
    if len(wrong) > 8:
        report(False, f"{path.name}: {len(wrong) - 8} more inputs with wrong arcs")
    if not clocks:
        report(False, f"{path.name} has none of the inputs listed for {mode}")
    elif not wrong:
        timed = sum(clock is not None for clock in clocks.values())
        held = " ".join(sorted(name for name, clock in clocks.items() if clock is None))
        report(True, f"{path.name} has setup and hold arcs at {timed} inputs on "
               f"{' and '.join(sorted(set(clocks.values()) - {None}))}"
               f"{', scan_en among them,' if clocks.get('scan_en') else ''} and none at {held}")


def check_liberty(path, mode, ports):
    text = path.read_text()
    cells = [name for name, _ in groups(text, "cell")]
    report(cells == [DESIGN], f"{path.name} holds the cells {' '.join(cells) or 'none'}")
    pins = dict(groups(text, "pin"))
    compare_ports(path.name, set(pins), ports)
    check_input_arcs(path, mode, pins)
    delays = {}
    for name, body in pins.items():
        if re.search(r"direction\s*:\s*output\s*;", body):
            delay = clock_to_output(body)
            if delay is not None:
                delays[name] = delay
    return delays


def check_corner_order(mode, corners, delays):
    """Each corner's clock-to-output must lie below that of the corner before it."""
    common = set.intersection(*(set(delays[corner]) for corner in corners))
    if not common:
        report(False, f"no output has a clock-to-output arc at every corner in {mode}")
        return
    medians = ", ".join(f"{corner} {statistics.median(delays[corner][pin] for pin in common):.1f} ps"
                        for corner in corners)
    print(f"handoff: median clock-to-output of {len(common)} outputs in {mode}: {medians}", flush=True)
    for slower, faster in zip(corners, corners[1:]):
        wrong = sorted(pin for pin in common if delays[faster][pin] >= delays[slower][pin])
        report(not wrong, f"{mode} {faster} clock-to-output below {slower} on {len(common) - len(wrong)} "
               f"of {len(common)} outputs{', not on ' + wrong[0] if wrong else ''}")


PORTS = r"\[get_ports\s+(?:\{([^{}]+)\}|([^\s\]]+))\]\s*$"


def check_mode_constraints(path, mode, ports):
    text = path.read_text()
    cases = {}
    for value, braced, bare in re.findall(rf"^\s*set_case_analysis\s+(\S+)\s+{PORTS}", text, re.M):
        cases.update((port, value) for port in (braced or bare).split())
    wanted = CASES[mode]
    shown = {name: " ".join(f"{port}={value}" for port, value in sorted(held.items())) or "nothing"
             for name, held in (("found", cases), ("wanted", wanted))}
    report(cases == wanted, f"{path.name} holds {shown['found']} by case analysis"
           + ("" if cases == wanted else f", not {shown['wanted']}"))

    delays = {}
    for clock, edge, braced, bare in re.findall(r"^\s*set_input_delay\s.*?-clock\s+\[get_clocks\s+\{?([^\s{}\]]+)\}?\]"
                                                rf".*?\s-(max|min)\s.*{PORTS}", text, re.M):
        for name in (braced or bare).split():
            delays.setdefault(name, set()).add((clock, edge))
    wrong = []
    for name, clock in sorted(input_clocks(mode, ports).items()):
        found = delays.get(name, set())
        if clock is None and found:
            wrong.append(f"{name} has an input delay, though {mode} holds it constant")
        elif clock is not None and found != {(clock, "max"), (clock, "min")}:
            shown = ", ".join(f"{edge} on {related}" for related, edge in sorted(found)) or "none"
            wrong.append(f"{name} has input delays {shown} rather than max and min on {clock}")
    for line in wrong[:8]:
        report(False, f"{path.name}: {line}")
    if len(wrong) > 8:
        report(False, f"{path.name}: {len(wrong) - 8} more inputs with wrong delays")
    if not wrong:
        report(True, f"{path.name} gives every timed input a max and min delay on its clock"
               + (f", scan_en on {INPUT_CLOCKS[mode]['scan_en']}" if INPUT_CLOCKS[mode]["scan_en"] else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--tech-lef", type=Path, required=True, help="the kit's whole stack")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    folder = args.folder
    unknown = [mode for mode in args.modes if mode not in INPUT_CLOCKS]
    if unknown:
        report(False, f"no inputs or case analysis are listed for the modes {' '.join(unknown)}")
        args.modes = [mode for mode in args.modes if mode in INPUT_CLOCKS]

    # Look for every view
    views = [f"{DESIGN}{suffix}" for suffix in (".gds", ".v", ".lef", ".spef")]
    views += [f"{DESIGN}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners]
    views += [f"{DESIGN}_{mode}.sdc" for mode in args.modes]
    present = set()
    for view in views:
        path = folder / view
        if not path.is_file():
            report(False, f"{view} is missing")
        elif path.stat().st_size == 0:
            report(False, f"{view} is empty")
        else:
            report(True, f"{view} holds {path.stat().st_size:,} bytes")
            present.add(view)

    # Read the block's ports from the netlist
    if f"{DESIGN}.v" not in present:
        report(False, "no netlist, so no ports to compare")
        ports = None
    else:
        try:
            ports = netlist_ports(folder / f"{DESIGN}.v")
            print(f"handoff: the netlist has {len(ports)} port bits", flush=True)
        except ValueError as error:
            report(False, str(error))
            ports = None

    # Check the layout, abstract and parasitics
    if f"{DESIGN}.gds" in present:
        with open(folder / f"{DESIGN}.gds", "rb") as handle:
            report(handle.read(4) == GDS_HEADER, f"{DESIGN}.gds starts with a GDSII header")
    if f"{DESIGN}.lef" in present and ports is not None:
        try:
            check_abstract(folder / f"{DESIGN}.lef", args.tech_lef, args.top_layer, ports)
        except ValueError as error:
            report(False, str(error))
    if f"{DESIGN}.spef" in present:
        with open(folder / f"{DESIGN}.spef") as handle:
            head = "".join(handle.readline() for _ in range(5))
        report(f'*DESIGN "{DESIGN}"' in head, f"{DESIGN}.spef describes {DESIGN}")

    # Check the timing views and the order of their corners
    for mode in args.modes:
        delays = {}
        for corner in args.corners:
            view = f"{DESIGN}_{mode}_{corner}.lib"
            if view in present and ports is not None:
                delays[corner] = check_liberty(folder / view, mode, ports)
        if len(args.corners) == 1:
            print(f"handoff: one corner, so no order of corners to check in {mode}", flush=True)
        elif len(delays) == len(args.corners):
            check_corner_order(mode, args.corners, delays)
        else:
            report(False, f"the corners of {mode} can't be compared without every timing view")

    # Check that each mode's constraints stand alone
    for mode in args.modes:
        view = f"{DESIGN}_{mode}.sdc"
        if view in present:
            text = (folder / view).read_text()
            report(re.search(r"^\s*create_clock\b", text, re.M) is not None
                   and re.search(r"^\s*source\b", text, re.M) is None,
                   f"{view} creates its clocks and sources no other file")
            if ports is not None:
                check_mode_constraints(folder / view, mode, ports)

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())

"""Spoiled copies of the hand-off views."""

import re
import shutil
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
fault = sys.argv[3] if len(sys.argv) > 3 else "files"
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)

# Link every view, then replace the ones to spoil
for view in source.glob("phyllite_lru*"):
    (target / view.name).symlink_to(view.resolve())


def spoil(name, change, note):
    text = (source / name).read_text()
    spoiled = change(text)
    if spoiled == text:
        sys.exit(f"spoil_handoff: {name} has nothing to spoil for '{note}'")
    (target / name).unlink()
    (target / name).write_text(spoiled)
    print(f"spoiled: {name}: {note}", flush=True)


def group_span(text, start):
    """End of the braced group that opens after START."""
    depth = 0
    index = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return index


def pin_group(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        return None
    return start, group_span(text, start)


# Add an M8 obstruction and drop the VSS pin from the abstract
def spoil_abstract(text):
    text = text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 1 1 ;\n", 1)
    return re.sub(r"^  PIN VSS\n.*?^  END VSS\n", "", text, count=1, flags=re.M | re.S)


# Drop a pin from a timing view
def drop_pin(name):
    def change(text):
        span = pin_group(text, name)
        return text if span is None else text[:span[0]] + text[span[1]:]
    return change


# Move req_valid from the west edge to the north edge
def move_pin(text):
    height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))

    def move(pin):
        return re.sub(r"RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;",
                      f"RECT  150.012 {height - 0.084:.3f} 150.036 {height:.3f} ;", pin.group(0), count=1)
    return re.sub(r"^  PIN req_valid\n.*?^  END req_valid\n", move, text, count=1, flags=re.M | re.S)


# Drop the M3 obstruction
def drop_obstruction(text):
    start = text.index("  OBS\n")
    body = re.sub(r"^    LAYER M3 ;\n(?:\s+RECT[^\n]*\n)+", "", text[start:], count=1, flags=re.M)
    return text[:start] + body


# Turn an output of a timing view into an input
def flip_direction(name):
    def change(text):
        span = pin_group(text, name)
        if span is None:
            return text
        body = text[span[0]:span[1]].replace("direction : output;", "direction : input;", 1)
        return text[:span[0]] + body + text[span[1]:]
    return change


# Add 100 ps to every table of one pin's arcs of a kind
def slow_arc(name, timing_type, tables):
    def add(table):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) + 100:.2f}", table.group(2))
        return table.group(1) + values

    def change(text):
        span = pin_group(text, name)
        if span is None:
            return text
        body = text[span[0]:span[1]]
        arcs = re.split(r"(?=timing\(\))", body)
        for index, arc in enumerate(arcs):
            if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", arc):
                arcs[index] = re.sub(rf"((?:{tables})\s*\([^)]*\)\s*\{{\s*values\()([^)]*)", add, arc)
        return text[:span[0]] + "".join(arcs) + text[span[1]:]
    return change


# Drop one pin's arcs of some kinds from a timing view
def drop_arcs(name, timing_types):
    def change(text):
        span = pin_group(text, name)
        if span is None:
            return text
        body = text[span[0]:span[1]]
        starts = [found.start() for found in re.finditer(r"timing\(\)", body)]
        for start in reversed(starts):
            end = group_span(body, start)
            if re.search(rf"timing_type\s*:\s*(?:{timing_types})\s*;", body[start:end]):
                body = body[:start] + body[end:]
        return text[:span[0]] + body + text[span[1]:]
    return change


# Hold scan_en in the capture constraints and drop its input delays
def hold_scan_enable(text):
    text = re.sub(r"^set_input_delay .*\[get_ports \{scan_en\}\]\n", "", text, flags=re.M)
    return text + "set_case_analysis 1 [get_ports {scan_en}]\n"


if fault == "files":
    spoil("phyllite_lru.lef", spoil_abstract, "M8 obstruction added, VSS pin removed")
    spoil("phyllite_lru_func_slow.lib", drop_pin("req_valid"), "pin req_valid removed")
    spoil("phyllite_lru_shift.sdc", lambda text: "", "emptied")
    spoil("phyllite_lru_capture_typical.lib", drop_arcs("scan_en", "setup_rising"), "setup arc of scan_en removed")
    spoil("phyllite_lru_capture.sdc", hold_scan_enable, "scan_en held at 1, its input delays removed")
elif fault == "edge":
    spoil("phyllite_lru.lef", move_pin, "req_valid moved to the north edge")
elif fault == "obstruction":
    spoil("phyllite_lru.lef", drop_obstruction, "M3 obstruction removed")
elif fault == "pin":
    spoil("phyllite_lru_func_slow.lib", drop_pin("req_valid"), "pin req_valid removed")
elif fault == "direction":
    spoil("phyllite_lru_func_slow.lib", flip_direction("rsp_valid"), "rsp_valid made an input")
elif fault == "arc":
    spoil("phyllite_lru_func_slow.lib", slow_arc("rsp_tag[3]", "rising_edge", "cell_rise|cell_fall"),
          "100 ps added to the clock-to-output of rsp_tag[3]")
elif fault == "shift_arc":
    spoil("phyllite_lru_shift_slow.lib", slow_arc("scan_in[0]", "setup_rising", "rise_constraint|fall_constraint"),
          "100 ps added to the setup of scan_in[0]")
elif fault == "enable":
    spoil("phyllite_lru_capture_slow.lib", drop_arcs("scan_en", "setup_rising|hold_rising"),
          "setup and hold arcs of scan_en removed")
else:
    sys.exit(f"spoil_handoff: no fault named {fault}")

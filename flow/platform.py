#!/usr/bin/env python3
# Seven-layer ASAP7 platform

import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = "asap7_tech_1x_201209.lef"

# The kit's stack, bottom to top. Anything else means the kit has changed.
KIT_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "nwell", "pwell",
              "Gate", "Active", "V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4",
              "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
KIT_VIAS = ["VIA9Pad", "VIA89", "VIA78", "VIA67", "VIA56", "VIA45", "VIA34", "VIA23", "VIA12"]
KIT_VIARULES = ["Pad_M9", "M9_M8", "M8_M7", "M7_M6", "M6_M5", "M3_M2widePWR0p936",
                "M4_M3widePWR0p864", "M5_M4widePWR0p864", "M6_M5widePWR1p152",
                "M7_M6widePWR1p152", "M2_M1"]

# Everything above M7, with the cuts that reach it.
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_VIAS = ["VIA78", "VIA89", "VIA9Pad"]
REMOVED_VIARULES = ["M8_M7", "M9_M8", "Pad_M9"]

KIT_RC_VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
KIT_RC_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KIT_TRACK_LAYERS = ["Pad", "M9", "M8", "M7", "M6", "M5", "M4", "M3", "M2", "M1"]

# Sequential libraries whose clock gates are edited (see derive_clock_gates)
SEQ_LIBS = [os.path.join("lib", "NLDM", f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
            for vt in ["LVT", "RVT", "SLVT", "SRAM"] for corner in ["FF", "SS", "TT"]]
KIT_CLOCK_GATES = 10

# Files and folders written here; everything else is linked to the kit.
WRITTEN = {os.path.join("lef", TECH_LEF), "setRC.tcl", os.path.join("openRoad", "make_tracks.tcl")}
WRITTEN |= set(SEQ_LIBS)


def fail(message):
    print(f"platform: error: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    with open(os.path.join(KIT, path)) as handle:
        return handle.read()


def blocks(text, keyword):
    """Return (name, start, end) of each top-level KEYWORD NAME ... END NAME block."""
    found = []
    for match in re.finditer(rf"^{keyword} (\S+)[^\n]*\n", text, re.M):
        name = match.group(1)
        end = re.compile(rf"^END {re.escape(name)}\s*\n", re.M).search(text, match.end())
        if not end:
            fail(f"{keyword} {name} has no END in the technology LEF")
        found.append((name, match.start(), end.end()))
    return found


def expect(what, seen, wanted):
    if seen != wanted:
        fail(f"the kit's {what} changed: expected {wanted}, found {seen}")


def derive_tech_lef(text):
    layers = blocks(text, "LAYER")
    vias = blocks(text, "VIA")
    viarules = blocks(text, "VIARULE")
    expect("layers", [name for name, _, _ in layers], KIT_LAYERS)
    expect("vias", [name for name, _, _ in vias], KIT_VIAS)
    expect("via rules", [name for name, _, _ in viarules], KIT_VIARULES)

    cuts = []
    for kind, found, names in (("LAYER", layers, REMOVED_LAYERS),
                               ("VIA", vias, REMOVED_VIAS),
                               ("VIARULE", viarules, REMOVED_VIARULES)):
        for name, start, end in found:
            if name in names:
                cuts.append((start, end, f"{kind} {name}"))
    cuts.sort()

    # Cut back to front so that the offsets stay valid.
    derived = text
    for start, end, _ in reversed(cuts):
        derived = derived[:start] + derived[end:]

    # Check that nothing left refers to a removed layer.
    for name in REMOVED_LAYERS:
        if re.search(rf"^\s*LAYER {name}\s*;", derived, re.M):
            fail(f"layer {name} is still referenced after removal")
    return derived, [label for _, _, label in cuts]


def derive_lines(text, pattern, kit_names, removed, what):
    """Drop the lines whose name (first group of pattern) is in removed."""
    seen = []
    kept = []
    dropped = []
    for line in text.splitlines(keepends=True):
        match = re.match(pattern, line)
        if match:
            seen.append(match.group(1))
            if match.group(1) in removed:
                dropped.append(line.strip())
                continue
        kept.append(line)
    if sorted(set(seen)) != sorted(kit_names):
        fail(f"the kit's {what} changed: expected {kit_names}, found {sorted(set(seen))}")
    return "".join(kept), dropped


def derive_clock_gates(text, name):
    """Drop the condition of each clock gate's first falling CLK to GCLK arc.

    Each of the kit's clock gates has two falling arcs, one under
    (ENA) + (!ENA * SE) and one under (!ENA * !SE). With the scan enable held
    at 1 (shift mode) the timer disables the first although its condition is
    then always true, so the registers behind every gate lose their hold
    checks, which sign-off times. Without the condition the arc is the same
    wherever the condition is not a constant, as in the functional mode.
    """
    pattern = re.compile(r'(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')
    edited, count = pattern.subn(r"\1", text)
    gates = len(re.findall(r"^\s*cell \(ICG", text, re.M))
    expect(f"clock gates in {name}", gates, KIT_CLOCK_GATES)
    expect(f"conditioned falling arcs of the clock gates in {name}", count, KIT_CLOCK_GATES)
    return edited


def check_cell_lefs():
    """Cell and macro views must not use a removed layer."""
    for name in sorted(os.listdir(os.path.join(KIT, "lef"))):
        if name == TECH_LEF or not name.endswith(".lef"):
            continue
        text = read(os.path.join("lef", name))
        for layer in REMOVED_LAYERS:
            if re.search(rf"^\s*LAYER {layer}\s*;", text, re.M):
                fail(f"{name} draws on {layer}, which the seven-layer stack lacks")


def write(target, relative, text):
    path = os.path.join(target, relative)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def link(target, relative):
    path = os.path.join(target, relative)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    os.symlink(os.path.join(KIT, relative), path)


def link_tree(target, relative=""):
    """Link each kit file that is not written, folder by folder where a folder holds one."""
    for name in sorted(os.listdir(os.path.join(KIT, relative))):
        path = os.path.join(relative, name)
        holds_written = any(written.startswith(path + os.sep) for written in WRITTEN)
        if path in WRITTEN:
            continue
        if holds_written:
            link_tree(target, path)
        else:
            link(target, path)


def main():
    if len(sys.argv) != 2:
        fail("usage: platform.py TARGET_FOLDER")
    target = sys.argv[1]
    if not os.path.isdir(KIT):
        fail(f"no ASAP7 platform at {KIT}")

    # Derive the three edited files first, so that a changed kit leaves nothing behind.
    tech, tech_removed = derive_tech_lef(read(os.path.join("lef", TECH_LEF)))
    rc, rc_removed = derive_lines(read("setRC.tcl"), r"set_layer_rc -(?:layer|via) (\S+)",
                                  KIT_RC_LAYERS + KIT_RC_VIAS, REMOVED_LAYERS, "RC settings")
    tracks, tracks_removed = derive_lines(read(os.path.join("openRoad", "make_tracks.tcl")),
                                          r"make_tracks (\S+)", KIT_TRACK_LAYERS,
                                          REMOVED_LAYERS, "routing tracks")
    check_cell_lefs()
    seq = {path: derive_clock_gates(read(path), os.path.basename(path)) for path in SEQ_LIBS}

    # Build the platform in a fresh folder.
    if os.path.lexists(target):
        for root, folders, files in os.walk(target, topdown=False):
            for name in files + folders:
                path = os.path.join(root, name)
                if os.path.islink(path) or not os.path.isdir(path):
                    os.unlink(path)
                else:
                    os.rmdir(path)
        os.rmdir(target)
    os.makedirs(target)
    write(target, os.path.join("lef", TECH_LEF), tech)
    write(target, "setRC.tcl", rc)
    write(target, os.path.join("openRoad", "make_tracks.tcl"), tracks)
    for path, text in seq.items():
        write(target, path, text)
    link_tree(target)

    # Report what was removed.
    report = [f"kit: {KIT}", f"technology LEF ({TECH_LEF}):"]
    report += [f"  removed {label}" for label in tech_removed]
    report += ["RC settings (setRC.tcl):"] + [f"  removed {line}" for line in rc_removed]
    report += ["routing tracks (openRoad/make_tracks.tcl):"]
    report += [f"  removed {line}" for line in tracks_removed]
    report += ["everything else is linked to the kit unchanged"]
    write(target, "removed.txt", "\n".join(report) + "\n")
    edited = ["sequential libraries: the first falling arc of each clock gate has no condition"]
    edited += [f"  {path}" for path in SEQ_LIBS]
    write(target, "edited.txt", "\n".join(edited) + "\n")
    for line in report + edited:
        print(f"platform: {line}")


if __name__ == "__main__":
    main()

"""No shape above M7 in a GDS."""

import re
import sys

import klayout.db as db

# Layers of the kit's map that lie above M7
ABOVE = ("V7", "M8", "V8", "M9", "V9", "Pad")


def forbidden_layers(properties):
    """Read the layer numbers of the layers above M7 from the layer properties."""
    numbers = set()
    text = open(properties).read()
    for name in re.findall(r"<name>([^<]*)</name>", text):
        fields = name.split()
        if len(fields) >= 4 and fields[1] == "/" and fields[3] in ABOVE:
            numbers.add(int(fields[0]))
    if not numbers:
        raise SystemExit(f"GDS FAIL: no layer above M7 named in {properties}")
    return numbers


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_gds.py LAYOUT.gds LAYERS.lyp")
    gds, properties = sys.argv[1:]
    forbidden = forbidden_layers(properties)
    print(f"Layers above M7: {sorted(forbidden)}")

    # Count the shapes of every layer, in all cells
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"GDS FAIL: {len(tops)} top cells")
        return 1
    top = tops[0]
    faults = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        if shapes == 0:
            continue
        if info.layer in forbidden:
            print(f"  FAIL {shapes} shapes on {info.layer}/{info.datatype}")
            faults += 1
        else:
            print(f"  ok   {shapes} shapes on {info.layer}/{info.datatype}")
    if faults:
        print(f"GDS FAIL: {faults} layers above M7 hold shapes")
        return 1
    print(f"GDS PASS: {top.name} has no shape above M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())

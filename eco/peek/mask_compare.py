#!/usr/bin/env python3
# Mask comparison of two layouts

import sys

import klayout.db as db

# Layers of the seven-layer stack, by GDS layer and datatype
LAYERS = {
    "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
    "M7": (70, 0),
}

before_path, after_path, held = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
for name in held:
    if name not in LAYERS:
        sys.exit(f"mask-compare FAIL: unknown layer {name}")


def region(layout, name):
    layer, datatype = LAYERS[name]
    index = layout.find_layer(layer, datatype)
    top = layout.top_cell()
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


# Read both layouts
print(f"mask-compare: reading {before_path} and {after_path}")
before = db.Layout()
before.read(before_path)
after = db.Layout()
after.read(after_path)

# Compare each layer's merged shapes
failures = 0
for name in LAYERS:
    difference = region(before, name) ^ region(after, name)
    area = difference.area() * before.dbu * before.dbu
    state = "changes" if not difference.is_empty() else "unchanged"
    print(f"mask-compare: {name}: {state}, {difference.count()} polygons, {area:.4f} um2 of difference")
    if name in held and not difference.is_empty():
        failures += 1
        box = difference.bbox()
        print(f"mask-compare FAIL: held layer {name} differs, first near "
              f"({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f})")
if failures:
    sys.exit(1)
print(f"mask-compare: the held layers {', '.join(held)} are unchanged")

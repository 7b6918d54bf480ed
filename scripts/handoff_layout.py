import os
import re
import sys

import pya

design = "kamakura_bds"
handoff = os.environ["HANDOFF_DIR"]
misses = []


def view(name):
    path = os.path.join(handoff, name)
    if not os.access(path, os.R_OK):
        print(f"layout: no readable {path}")
        sys.exit(1)
    return path


# abstract outline and pins
lef_path = view(design + ".lef")
with open(lef_path) as lef:
    text = lef.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    print(f"layout: {lef_path} gives no SIZE")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))
lef_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, pya.DBox(*map(float, words[1:5]))))
    lef_pins[name] = rects
print(f"read {lef_path}: {width:.3f} x {height:.3f} um, {len(lef_pins)} pins")

# label and pin layers
with open(os.environ["LAYOUT_TECH"]) as tech:
    layer_map = dict(re.findall(r"'(\S+) : (\d+/\d+)'", tech.read()))

# stream
gds_path = view(design + ".gds")
layout = pya.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
print(f"read {gds_path}: top cells {', '.join(tops)}, {layout.cells()} cells")
if tops != [design]:
    misses.append(f"top cells {tops}, where {design} alone is expected")
    top = layout.cell(design) if layout.has_cell(design) else layout.top_cells()[0]
else:
    top = layout.cell(design)

box = top.dbbox()
print(f"bounding box {box}, LEF outline (0,0;{width:.3f},{height:.3f})")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    misses.append(f"bounding box {box} differs from the LEF outline {width:.3f} x {height:.3f} um")


# partitions and empty cells
# the kit has no layout of the memories, so their cells stay empty for the chip's merge
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
for name in os.environ["LAYOUT_BLOCKS"].split():
    cell = layout.cell(name) if layout.has_cell(name) else None
    if cell is None or cell.is_empty() or not placed.get(name):
        misses.append(f"the partition {name} is missing, empty or not placed")
    else:
        print(f"{name}: {placed[name]} placements with their layout")
memories = os.environ["LAYOUT_EMPTY_CELLS"].split()
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in memories:
        misses.append(f"cell {cell.name} is empty")
empty = [f"{name} ({placed.get(name, 0)})" for name in memories if layout.has_cell(name) and layout.cell(name).is_empty()]
print(f"empty cells, to be filled by the chip's merge: {', '.join(empty) or 'none'}")


def layer_index(name):
    number, datatype = map(int, layer_map[name].split("/"))
    return layout.find_layer(number, datatype)


# pin labels
labels = {}
for layer in sorted({layer for rects in lef_pins.values() for layer, _ in rects}):
    index = layer_index(layer + ".LABEL")
    pins = pya.Region()
    pin_index = layer_index(layer + ".PIN")
    if pin_index is not None:
        pins = pya.Region(top.begin_shapes_rec(pin_index))
    if index is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        spot = shape.text.trans.disp
        on_pin = not pins.interacting(pya.Region(pya.Box(spot, spot).enlarged(1))).is_empty()
        labels.setdefault(shape.text_string, []).append((layer, shape.dtext.trans.disp, on_pin))

matched = 0
for name, rects in sorted(lef_pins.items()):
    found = labels.get(name, [])
    good = [
        (layer, point, on_pin) for layer, point, on_pin in found
        if on_pin and any(layer == pin_layer and rect.enlarged(0.001).contains(point) for pin_layer, rect in rects)
    ]
    if not found:
        misses.append(f"{name} has no label in the stream")
    elif not good:
        layer, point, on_pin = found[0]
        misses.append(f"{name}'s label on {layer} at {point} lies on none of its LEF shapes or on no pin shape")
    else:
        matched += 1
extra = sorted(set(labels) - set(lef_pins))
if extra:
    misses.append(f"labels with no LEF pin: {', '.join(extra[:10])}")
print(f"labels: {matched} of {len(lef_pins)} LEF pins labelled on their layer, inside their shape, on a pin shape")

for miss in misses:
    print(f"layout: {miss}")
if misses:
    print(f"layout: {len(misses)} misses")
    sys.exit(1)
print("layout: one top cell, outline equal to the LEF's, every pin labelled in place")

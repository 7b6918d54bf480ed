# picture of a routed level from its GDS: the metal layers M2 to M7
# run: klayout -zz -r routed_picture.py, with PICTURE_GDS and PICTURE set
import os
import pya

# ASAP7 drawing layers, each drawn over the ones before it; M7, mostly supply straps, only hatched
metals = [
    ("M2", 20, 0x4060c0, 0),
    ("M3", 30, 0x40a040, 0),
    ("M4", 40, 0xc08030, 0),
    ("M5", 50, 0xa040a0, 0),
    ("M6", 60, 0x30a0a0, 0),
    ("M7", 70, 0xd03030, 5),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], False)
view.max_hier()
view.clear_layers()
for name, number, colour, pattern in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# cells added by an ECO, as black squares of 3 um on a layer of their own
marks = os.environ.get("PICTURE_MARKS")
if marks:
    layout = view.cellview(0).layout()
    layer = layout.layer(pya.LayerInfo(999, 0))
    shapes = layout.top_cell().shapes(layer)
    count = 0
    with open(marks) as handle:
        for line in handle:
            x, y = (float(value) for value in line.split()[:2])
            shapes.insert(pya.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
            count += 1
    if count == 0:
        raise SystemExit(f"{marks}: no cell to mark")
    properties = pya.LayerPropertiesNode()
    properties.source = "999/0"
    properties.name = "ECO cells"
    properties.fill_color = 0x000000
    properties.frame_color = 0xffff00
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

layout = view.cellview(0).layout()
die = layout.top_cell().dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
view.save_image(os.environ["PICTURE"], width, max(200, int(width * die.height() / die.width())))

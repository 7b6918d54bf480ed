# picture of a routed level from its GDS: the metal layers M2 to M7, dimmed under the outlines of its memories
# and partitions
# run: klayout -zz -r routed_picture.py, with PICTURE_GDS, PICTURE_LEFS and PICTURE set
import os
import sys
import pya

# ASAP7 drawing layers, each drawn over the ones before it and all dimmed; M7, mostly supply straps, only hatched
metals = [
    ("M2", 20, 0x4060c0, 0),
    ("M3", 30, 0x40a040, 0),
    ("M4", 40, 0xc08030, 0),
    ("M5", 50, 0xa040a0, 0),
    ("M6", 60, 0x30a0a0, 0),
    ("M7", 70, 0xd03030, 5),
]

# layer, outline and fill colour, and stipple of the blocks and their labels; the memories are stippled so
# that the top's wiring over them still shows, the partitions filled solid so that the channels between
# them stand out against their own dense wiring
styles = {
    "memory": (1000, 0x1f4fa0, 0xc8daf4, 2),
    "partition": (1001, 0xb04a00, 0xf6dcc0, 0),
    "label": (1002, 0x202020, 0x202020, 1),
}


# KLayout ends with status 0 on a SystemExit that carries a message, so an error exits with 1 explicitly
def fail(message):
    print(f"routed_picture: {message}", file=sys.stderr)
    sys.exit(1)


def dimmed(colour, strength):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = (int(255 - (255 - channel) * strength) for channel in channels)
    return (red << 16) | (green << 8) | blue


# short label: the top-level name of an instance, without its u_ prefix
def label(name, point, vertical):
    text = pya.DText(name.split(".")[0].removeprefix("u_"), pya.DTrans(point))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = vertical
    return text


# sizes of the blocks in um from the LEF files, since the memories are empty cells in the GDS
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    name = size = block = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name, size, block = words[1], None, False
        elif words[:1] == ["SIZE"] and name:
            size = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"] and name:
            block = True
        elif words[:2] == ["END", name] and block and size:
            sizes[name] = size

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], False)
view.max_hier()
view.clear_layers()
for name, number, colour, pattern in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = dimmed(colour, 0.3)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()

# memories and partitions: the top's instances of block cells, each named by its instance name property
clusters = {}
count = 0
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        if instance.cell.bbox().empty():
            fail(f"{instance.cell.name}: no layout in the GDS and no block of that name in PICTURE_LEFS")
        continue
    kind = "memory" if instance.cell.name.startswith("fakeram") else "partition"
    box = instance.dcplx_trans * pya.DBox(0, 0, *sizes[instance.cell.name])
    top.shapes(layout.layer(styles[kind][0], 0)).insert(box)
    name = dict(layout.properties(instance.prop_id)).get(1)
    if name is None:
        fail(f"{instance.cell.name} at {box.p1}: instance without a name")
    if kind == "partition":
        top.shapes(layout.layer(styles["label"][0], 0)).insert(label(name, box.center(), pya.VAlign.VAlignCenter))
    else:
        group = name.split(".")[0]
        clusters[group] = clusters.get(group, pya.DBox()) + box
    count += 1
if count == 0:
    fail(f"{os.environ['PICTURE_GDS']}: no memory or partition among the LEF blocks")

# memory clusters labelled above their top edge; the label font is a bitmap of about 8 pixels a character
# at any zoom, so a label near the west or east edge is moved inward until it fits on the picture
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
pixel = die.width() / width
for group, box in clusters.items():
    text = label(group, pya.DPoint(box.center().x, box.top + 1.0), pya.VAlign.VAlignBottom)
    reach = (len(text.string) + 2) * 4 * pixel
    text.x = min(max(text.x, die.left + reach), die.right - reach)
    top.shapes(layout.layer(styles["label"][0], 0)).insert(text)

# the label layer has a line width of 0, because any other width draws a dot at each text origin
for kind, (number, frame, fill, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = kind
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if kind != "label" else 0
    view.insert_layer(view.end_layers(), properties)

# cells added by an ECO, as black squares of 3 um on a layer of their own
marks = os.environ.get("PICTURE_MARKS")
if marks:
    layer = layout.layer(pya.LayerInfo(999, 0))
    shapes = top.shapes(layer)
    count = 0
    with open(marks) as handle:
        for line in handle:
            x, y = (float(value) for value in line.split()[:2])
            shapes.insert(pya.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
            count += 1
    if count == 0:
        fail(f"{marks}: no cell to mark")
    properties = pya.LayerPropertiesNode()
    properties.source = "999/0"
    properties.name = "ECO cells"
    properties.fill_color = 0x000000
    properties.frame_color = 0xffff00
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(die)
view.save_image(os.environ["PICTURE"], width, max(200, int(width * die.height() / die.width())))

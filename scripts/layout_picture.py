# picture of a placed level from its DEF: partitions, memories, standard cells and pins in their own colours
# run: klayout -zz -r layout_picture.py, with PICTURE_DEF, PICTURE_LEFS and PICTURE set
import os
import re
import pya

# cell sizes in um from the LEF files
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))


def kind_of(master):
    if master == "bds_port":
        return "partition"
    if master.startswith("fakeram"):
        return "memory"
    return "cell"


# die, placed components and pins from the DEF
boxes = {"die": [], "cell": [], "partition": [], "memory": [], "pin": []}
units = 1000.0
section = None
supply = False
for line in open(os.environ["PICTURE_DEF"]):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = float(words[3])
    elif words[:1] == ["DIEAREA"]:
        numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
        boxes["die"].append(pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3]))
    elif words[:1] in (["COMPONENTS"], ["PINS"]):
        section = words[0]
    elif words[:1] == ["END"]:
        section = None
    elif section == "PINS" and words[:1] == ["-"]:
        supply = False
    if section == "PINS" and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        supply = True
    elif "(" in words and ("PLACED" in words or "FIXED" in words):
        at = words.index("(")
        x = float(words[at + 1]) / units
        y = float(words[at + 2]) / units
        if section == "COMPONENTS" and words[2] in sizes:
            width, height = sizes[words[2]]
            if words[-2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[kind_of(words[2])].append(pya.DBox(x, y, x + width, y + height))
        elif section == "PINS" and not supply:
            boxes["pin"].append(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

# gcells over capacity, from the router's congestion report, if one is given
boxes["congestion"] = []
if os.environ.get("PICTURE_CONGESTION"):
    for line in open(os.environ["PICTURE_CONGESTION"]):
        if line.split()[:2] == ["bbox", "="]:
            numbers = [float(number) for number in re.findall(r"-?[0-9]+\.[0-9]+", line)[:4]]
            boxes["congestion"].append(pya.DBox(*numbers).enlarged(0.6, 0.6))

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
styles = {
    "die": (0x000000, 1),
    "cell": (0x8cc08c, 0),
    "partition": (0xe0a030, 0),
    "memory": (0x3070c0, 0),
    "pin": (0xc02020, 0),
    "congestion": (0xd000d0, 0),
}
for number, (kind, shapes) in enumerate(boxes.items(), start=1):
    layer = picture.layer(number, 0)
    for box in shapes:
        canvas.shapes(layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, kind in enumerate(boxes, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color, properties.dither_pattern = styles[kind]
    properties.frame_color = styles[kind][0]
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
die = boxes["die"][0]
view.save_image(os.environ["PICTURE"], width, max(200, int(width * die.height() / die.width())))

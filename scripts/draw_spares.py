# Picture of a level's spare groups and their reach, from the dump of flow/check/spare_dump.tcl (klayout -zz -r)

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import SPARE_NAME, DumpError, read_dump  # noqa: E402

dump_file = os.environ["DUMP"]
image_file = os.environ["IMAGE"]
reach = float(os.environ.get("REACH_UM", "25"))
width = int(os.environ.get("WIDTH", "1600"))

try:
    dump = read_dump(dump_file)
except DumpError as error:
    print(f"draw_spares: {error}")
    sys.exit(1)

# The picture is drawn in the dump's own units.
picture = pya.Layout()
picture.dbu = 1.0 / dump["units"]
um = dump["units"]
styles = [
    ("cells", 0xa8a8a8, 0xa8a8a8, 0, 0),
    ("blocks", 0x5a5a5a, 0x303030, 0, 1),
    ("keep_out", 0xd32f2f, 0xb71c1c, 5, 1),
    ("reach", 0x1565c0, 0x1565c0, 1, 2),
    ("spares", 0x00a651, 0x006b34, 0, 1),
    ("die", 0x303030, 0x303030, 1, 3),
    ("text", 0x111111, 0x111111, 0, 0),
]
layers = {name: picture.layer(index + 1, 0, name) for index, (name, *_) in enumerate(styles)}
canvas = picture.create_cell(dump["design"])


def shapes(name):
    return canvas.shapes(layers[name])


# Level
die = pya.Box(*dump["die"])
shapes("die").insert(die)
cells = pya.Region()
groups = {}
for name, inst in dump["insts"].items():
    match = SPARE_NAME.match(name)
    if match:
        groups.setdefault(int(match.group(1)), []).append(pya.Box(*inst["box"]))
    elif not inst["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
        cells.insert(pya.Box(*inst["box"]))
cells.merge()
shapes("cells").insert(cells)
for block in dump["blocks"]:
    shapes("blocks").insert(pya.Box(*block["box"]))
    shapes("keep_out").insert(pya.Region(pya.Box(*block["keep_out"])) - pya.Region(pya.Box(*block["box"])))
blocked = pya.Region()
for box in dump["blockages"]:
    blocked.insert(pya.Box(*box))
blocked -= pya.Region([pya.Box(*block["box"]) for block in dump["blocks"]])
shapes("keep_out").insert(blocked)

# Groups: a marker on each group's cells and its reach around their middle
marker = round(1.5 * um)
radius = round(reach * um)
for members in groups.values():
    outline = pya.Box()
    for box in members:
        outline += box
    middle = outline.center()
    shapes("spares").insert(outline.enlarged(marker, marker))
    circle = pya.Polygon.ellipse(pya.Box(middle, middle).enlarged(radius, radius), 96)
    shapes("reach").insert(pya.Region(circle) - pya.Region(circle.sized(-round(0.4 * um))))

# Title
font = pya.TextGenerator.default_generator()
height = 6 * um
title = font.text(f"{dump['design']}: {len(groups)} spare groups, {reach:g} um reach", picture.dbu,
                  height * picture.dbu / font.dheight())
top = canvas.bbox().top
shapes("text").insert(title.moved(die.left - title.bbox().left, top + 3 * um - title.bbox().bottom))

# Image
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, fill, frame, pattern, line in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)

frame = canvas.bbox().enlarged(5 * um, 5 * um)
image_height = round(width * frame.height() / frame.width())
view.save_image_with_options(image_file, width, image_height, 0, 1, 0, frame.to_dtype(picture.dbu), False)
print(f"draw_spares: {len(groups)} groups of {dump['design']}, wrote {image_file}, {width} x {image_height} px")

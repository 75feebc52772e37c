# Picture of the finished top from its merged GDS (klayout -zz -r)

import os
import re
import sys

import pya

gds_file = os.environ["GDS_FILE"]
image_file = os.environ["IMAGE"]
lef_files = os.environ["LEFS"].split()
width = int(os.environ.get("WIDTH", "2800"))

PART = "sgm_part"
PLL = "sgm_pll"
SRAM_PREFIX = "fakeram"
ROW_FILL = ("FILLER*", "TAPCELL*")


def fail(message):
    print(f"draw_layout: {message}")
    sys.exit(1)


# Layout
layout = pya.Layout()
layout.read(gds_file)
if len(layout.top_cells()) != 1:
    fail(f"{gds_file} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu

# Kit layers
# Every standard cell carries its footprint on BOUNDARY, and the DEF's die area is streamed on
# DIEAREA, at the top and inside each partition.
boundary = layout.find_layer(100, 0)
die_layer = layout.find_layer(235, 0)
if boundary is None or die_layer is None:
    fail("no BOUNDARY (100/0) or DIEAREA (235/0) layer in the GDS")

# Macro sizes
# The SRAMs and the PLL are empty cells in the GDS, so their outlines come from their LEF.
outlines = {}
for path in lef_files:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
        if size is None:
            fail(f"no SIZE for {name} in {path}")
        x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
        outlines[name] = pya.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2))).to_itype(dbu)


def outline(instance):
    name = instance.cell.name
    if name not in outlines:
        fail(f"no LEF outline for {name}")
    return outlines[name].transformed(instance.trans)


def die_area(cell):
    boxes = [shape.bbox() for shape in cell.shapes(die_layer).each()]
    if len(boxes) != 1:
        fail(f"{cell.name} has {len(boxes)} shapes on DIEAREA")
    return boxes[0]


def footprints(cell, rows):
    # Cell footprints one level down, with the filler and tap cells for the whole rows
    shapes = cell.begin_shapes_rec(boundary)
    shapes.max_depth = 1
    if not rows:
        for pattern in ROW_FILL:
            shapes.unselect_cells(pattern)
    region = pya.Region(shapes)
    region.merge()
    return region


# Blocks
parts = [instance for instance in top.each_inst() if instance.cell.name == PART]
plls = [instance for instance in top.each_inst() if instance.cell.name == PLL]
if not parts or len(plls) != 1:
    fail(f"expected partitions and one PLL in {top.name}, found {len(parts)} and {len(plls)}")
part_cell = parts[0].cell
srams = [outline(instance) for instance in part_cell.each_inst()
         if instance.cell.name.startswith(SRAM_PREFIX)]
if not srams:
    fail(f"no {SRAM_PREFIX}* macro in {PART}")
pll_box = outline(plls[0])

part_rows = footprints(part_cell, True)
part_cells = footprints(part_cell, False)
spine_rows = footprints(top, True)
spine_cells = footprints(top, False)
print(f"draw_layout: {len(parts)} {PART} with {len(srams)} SRAMs each, {PLL} at {pll_box.to_dtype(dbu)}")

# PLL keep-out as built
# The rows are cut around the PLL's halo, so the ring up to the nearest row on each side is the
# keep-out that the placer saw.
reach = int(30.0 / dbu)
sides = {
    "west": pya.Box(pll_box.left - reach, pll_box.bottom, pll_box.left, pll_box.top),
    "east": pya.Box(pll_box.right, pll_box.bottom, pll_box.right + reach, pll_box.top),
    "south": pya.Box(pll_box.left, pll_box.bottom - reach, pll_box.right, pll_box.bottom),
    "north": pya.Box(pll_box.left, pll_box.top, pll_box.right, pll_box.top + reach),
}
edges = {}
for side, probe in sides.items():
    found = (spine_rows & pya.Region(probe)).bbox()
    if found.empty():
        fail(f"no row within {reach * dbu:.0f} um {side} of the PLL")
    edges[side] = found
keep_out = pya.Box(edges["west"].right, edges["south"].top, edges["east"].left, edges["north"].bottom)
halo = [(pll_box.left - keep_out.left) * dbu, (keep_out.right - pll_box.right) * dbu,
        (pll_box.bottom - keep_out.bottom) * dbu, (keep_out.top - pll_box.top) * dbu]
print("draw_layout: PLL keep-out west %.3f east %.3f south %.3f north %.3f um" % tuple(halo))

# Picture layers, in drawing order from the bottom
picture = pya.Layout()
picture.dbu = dbu
styles = [
    ("rows", 0xdcdcdc, 0xdcdcdc, 0, 0),
    ("part_cells", 0x2f6db5, 0x2f6db5, 0, 0),
    ("spine_cells", 0xe07b00, 0xe07b00, 0, 0),
    ("part_outline", 0x1b3f6b, 0x1b3f6b, 1, 4),
    ("sram", 0x4a4a4a, 0x111111, 0, 3),
    ("halo", 0xd32f2f, 0xb71c1c, 5, 3),
    ("pll", 0xc62828, 0x7f0000, 0, 3),
    ("die", 0x303030, 0x303030, 1, 4),
    ("text", 0x111111, 0x111111, 0, 0),
    ("label", 0xffffff, 0xffffff, 0, 0),
]
layers = {name: picture.layer(index + 1, 0, name) for index, (name, *_) in enumerate(styles)}

# Partition picture, placed as the GDS places each partition
part_picture = picture.create_cell(PART)
part_picture.shapes(layers["rows"]).insert(part_rows)
part_picture.shapes(layers["part_cells"]).insert(part_cells)
part_picture.shapes(layers["part_outline"]).insert(die_area(part_cell))
for box in srams:
    part_picture.shapes(layers["sram"]).insert(box)

canvas = picture.create_cell(top.name)
for instance in parts:
    canvas.insert(pya.CellInstArray(part_picture.cell_index(), instance.trans))

die = die_area(top)
canvas.shapes(layers["rows"]).insert(spine_rows)
canvas.shapes(layers["spine_cells"]).insert(spine_cells)
canvas.shapes(layers["halo"]).insert(pya.Region(keep_out) - pya.Region(pll_box))
canvas.shapes(layers["pll"]).insert(pll_box)
canvas.shapes(layers["die"]).insert(die)

# Labels and legend
# KLayout's text generator has capitals only. The partitions' names stand outside the die, the
# north pair above it and the south pair below it.
um = round(1.0 / dbu)
text_height = 8 * um
font = pya.TextGenerator.default_generator()


def glyphs(text, height=text_height):
    return font.text(text, dbu, height * dbu / font.dheight())


def write(text, x, y, layer, height=text_height):
    # Centred on x, bottom at y
    region = glyphs(text, height)
    canvas.shapes(layers[layer]).insert(region.moved(x - region.bbox().center().x, y - region.bbox().bottom))


write("PLL", pll_box.center().x, pll_box.center().y - 9 * um // 2, "label", 9 * um)
# The stream keeps each instance's DEF name as property 1.
for instance in parts:
    name = instance.property(1)
    if not name:
        fail(f"no instance name on a {PART}")
    placed = die_area(part_cell).transformed(instance.trans)
    north = placed.center().y > die.center().y
    write(name, placed.center().x, die.top + 4 * um if north else die.bottom - 4 * um - text_height, "text")

swatch = 10 * um
legend = [
    [("partition cells", "part_cells"), ("SRAM", "sram")],
    [("spine cells", "spine_cells"), ("PLL", "pll")],
    [("empty rows", "rows"), ("keep-out", "halo")],
]
x = die.left
top_row = die.bottom - 34 * um
for column in legend:
    column_width = 0
    for row, (text, layer) in enumerate(column):
        y = top_row - row * 16 * um
        label = glyphs(text)
        canvas.shapes(layers[layer]).insert(pya.Box(x, y, x + swatch, y + swatch))
        moved = label.moved(x + swatch + 3 * um - label.bbox().left, y + um - label.bbox().bottom)
        canvas.shapes(layers["text"]).insert(moved)
        column_width = max(column_width, swatch + 3 * um + label.bbox().width())
    x += column_width + 14 * um

scale = 100 * um
y = top_row - 16 * um
canvas.shapes(layers["text"]).insert(pya.Box(die.right - scale, y + 2 * um, die.right, y + 4 * um))
write("100 um", die.right - scale // 2, y + 8 * um, "text")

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

frame = canvas.bbox().enlarged(8 * um, 8 * um)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(image_file, width, height, 0, 1, 0, frame.to_dtype(dbu), False)
print(f"draw_layout: wrote {image_file}, {width} x {height} px")

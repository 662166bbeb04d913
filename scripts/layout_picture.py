#!/usr/bin/env python3
"""Layout picture"""

import collections
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 2000

# Colors and legend names by class, lowest layer first
STYLES = {
    "filler": (0xf4f4f4, "filler, decap, tap"),
    "logic": (0xc4c4c4, "other logic"),
    "clock": (0x585858, "other clock cell"),
    "unknown": (0x000000, "register, no region"),
    "mgmt": (0x17becf, "mgmt register"),
    "read": (0x1f5fd0, "read register"),
    "buffer": (0xff8c00, "buffer register"),
    "write": (0x20a040, "write register"),
    "control": (0x9040c0, "control register"),
    "ungated": (0xd8b800, "ungated register"),
    "macro": (0x303030, "SRAM macro"),
    "wire": (0xff0080, "clock trunk wire"),
    "trunk": (0x000000, "trunk buffer or gate"),
}
OUTLINE = 0x000000
LABEL = 0xffffff


def read_shapes(path):
    """Return {class: [(name, box)]}. Cells go under their class, the rest under their kind.

    The trim buffers and entry gate copies go with the clock tree. There are
    some 6000 of them among the buffer registers, which they would hide if drawn
    as trunk cells.
    """
    shapes = collections.defaultdict(list)
    with open(path) as lines:
        for line in lines:
            kind, *words = line.split()
            box = db.Box(*map(int, words[-4:]))
            if kind == "cell":
                shapes[words[0]].append(("", box))
            elif kind == "trunk" and words[0].startswith(("clock_trim_", "clock_entry_")):
                shapes["clock"].append((words[0], box))
            else:
                shapes[kind].append((words[0] if len(words) > 4 else "", box))
    return shapes


def thicken(box, width):
    """Widen a wire segment across its run to at least width."""
    centre = box.center()
    if box.width() >= box.height():
        return db.Box(box.left, min(box.bottom, centre.y - width // 2), box.right, max(box.top, centre.y + width // 2))
    return db.Box(min(box.left, centre.x - width // 2), box.bottom, max(box.right, centre.x + width // 2), box.top)


def outline(box, width):
    corners = [box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1]
    return db.Path(corners, width)


def add_layer(view, source, color):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


shapes_path, png_path, units = sys.argv[1], sys.argv[2], int(sys.argv[3])
shapes = read_shapes(shapes_path)
die = shapes["die"][0][1]
pixel = die.width() / WIDTH

# Put each class on its own layer
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("ect")
numbers = {key: number for number, key in enumerate(STYLES, 10)}
layers = {key: layout.layer(number, 0) for key, number in numbers.items()}
outline_layer = layout.layer(1, 0)
label_layer = layout.layer(2, 0)
for key in STYLES:
    for name, box in shapes[key]:
        top.shapes(layers[key]).insert(thicken(box, int(5 * pixel)) if key == "wire" else box)

# Outline the die and the macros, and name the macros
top.shapes(outline_layer).insert(outline(die, int(2 * pixel)))
text_size = int(14 * pixel)
for name, box in shapes["macro"]:
    top.shapes(outline_layer).insert(outline(box, int(2 * pixel)))
    label = name.replace("\\", "").replace(".u_ram.macro", "").removeprefix("u_")
    text = db.Text(label, db.Trans(db.Trans.R90, box.center().x, box.center().y))
    text.size = text_size
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    top.shapes(label_layer).insert(text)

# Add the legend below the die, one swatch and name per class present
columns = 4
row_height = int(24 * pixel)
column_width = die.width() // columns
legend = [key for key in reversed(STYLES) if shapes[key]]
for index, key in enumerate(legend):
    left = die.left + (index % columns) * column_width
    bottom = die.bottom - (2 + index // columns) * row_height
    swatch = db.Box(left, bottom, left + row_height, bottom + int(0.7 * row_height))
    top.shapes(layers[key]).insert(swatch)
    top.shapes(outline_layer).insert(outline(swatch, int(pixel)))
    unit = "segments" if key == "wire" else "macros" if key == "macro" else "cells"
    # Anchor the name on the swatch's edge, where KLayout's origin dot is hidden
    text = db.Text(f"  {STYLES[key][1]} ({len(shapes[key])} {unit})", db.Trans(swatch.right, swatch.center().y))
    text.size = text_size
    text.valign = db.Text.VAlignCenter
    top.shapes(outline_layer).insert(text)
print("layout picture: " + ", ".join(f"{len(shapes[key])} {key}" for key in reversed(STYLES) if shapes[key]))

# Render on white, lowest class first
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
for key, (color, name) in STYLES.items():
    add_layer(view, f"{numbers[key]}/0@1", color)
add_layer(view, "1/0@1", OUTLINE)
add_layer(view, "2/0@1", LABEL)
view.max_hier()
area = top.dbbox().enlarged(db.DVector(10 * pixel * layout.dbu, 10 * pixel * layout.dbu))
view.zoom_box(area)
view.save_image(png_path, WIDTH, round(WIDTH * area.height() / area.width()))
print(f"layout picture: {png_path}")

"""Picture of the standard-cell density map written by scripts/density_map.tcl.

Usage: density_picture.py DENSITY_CSV OUTLINES_CSV PICTURE_PNG
"""

import csv
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

WIDTH = 800
HEIGHT = 560

# Ten steps of 10%, pale yellow to dark red, and one for bins over 100%
STEPS = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
         0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0019, 0x1f0010]

# Bins with less free area than this share of a whole bin are left blank:
# their density rests on a sliver beside a halo
MIN_FREE_SHARE = 0.1


def read_rows(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def box(row):
    return kdb.DBox(float(row["x0_um"]), float(row["y0_um"]),
                    float(row["x1_um"]), float(row["y1_um"]))


def label(shapes, text, x, y, centred=True):
    shape = kdb.DText(text, x, y)
    shape.halign = kdb.HAlign.HAlignCenter if centred else kdb.HAlign.HAlignLeft
    shape.valign = kdb.VAlign.VAlignCenter
    shapes.insert(shape)


def add_layer(view, layer, fill, frame, pattern=0, width=0, style=0):
    props = klay.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    props.line_style = style
    props.transparent = False
    view.insert_layer(view.end_layers(), props)


def add_generator(picture):
    # A tEXt chunk after the header names the scripts that drew the picture
    with open(picture, "rb") as handle:
        data = handle.read()
    text = b"Software\0scripts/density_map.tcl, scripts/density_picture.py"
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + text))
    header_end = 8 + 8 + 13 + 4
    with open(picture, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main():
    density_csv, outlines_csv, picture = sys.argv[1:4]
    bins = read_rows(density_csv)
    shapes = read_rows(outlines_csv)
    die = next(box(row) for row in shapes if row["kind"] == "die")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density")

    def layer(number):
        return top.shapes(layout.layer(number, 0))

    # Bins by colour step
    largest = max(box(row).area() for row in bins)
    for row in bins:
        free = float(row["free_um2"])
        if free < MIN_FREE_SHARE * largest:
            continue
        step = min(len(STEPS) - 1, int(float(row["density"]) * 10))
        layer(10 + step).insert(box(row))

    # SRAMs, wire channels, keep-out and region names
    for row in shapes:
        if row["kind"] == "sram":
            layer(30).insert(box(row))
        elif row["kind"] == "channel":
            layer(31).insert(box(row))
        elif row["kind"] == "keep-out":
            layer(32).insert(box(row))
        elif row["kind"] == "region":
            centre = box(row).center()
            label(layer(40), row["name"], centre.x, centre.y)
            if row["name"] == "decoder":
                layer(34).insert(box(row))
    layer(33).insert(die)

    # Legend to the east of the die
    left = die.right + 100
    height = die.height() / 14
    for step in range(len(STEPS)):
        bottom = die.bottom + step * height
        layer(10 + step).insert(kdb.DBox(left, bottom, left + 150, bottom + height))
        text = f"{10 * step}%" if step < 10 else "over 100%"
        label(layer(40), text, left + 200, bottom + height / 2, centred=False)
    label(layer(40), "cell density", left, die.bottom + 12.6 * height, centred=False)
    label(layer(40), "in 50 um bins", left, die.bottom + 12.0 * height, centred=False)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "40")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for step, colour in enumerate(STEPS):
        add_layer(view, 10 + step, colour, colour)
    add_layer(view, 30, 0xd9d9d9, 0x000000, pattern=0, width=1)
    add_layer(view, 31, 0x000000, 0x2060c0, pattern=1, width=1, style=2)
    add_layer(view, 32, 0x808080, 0x000000, pattern=5, width=1)
    add_layer(view, 33, 0x000000, 0x000000, pattern=1, width=1)
    add_layer(view, 34, 0x000000, 0x000000, pattern=1, width=1, style=1)
    add_layer(view, 40, 0x000000, 0x000000)

    margin = 60
    frame_width = die.width() + 2 * margin + 800
    frame_height = frame_width * HEIGHT / WIDTH
    bottom = die.center().y - frame_height / 2
    frame = kdb.DBox(die.left - margin, bottom, die.left - margin + frame_width, bottom + frame_height)
    view.save_image_with_options(picture, WIDTH, HEIGHT, 0, 0, 0, frame, False)
    add_generator(picture)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  Floorplan picture of a routed level by unit
# ============================================================================
"""Draw the cells of a routed level coloured by unit, with its hardened
blocks and SRAM macros outlined and a legend, from the boxes that
layout_picture.tcl writes."""

import argparse
import fnmatch
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours by level
# ----------------------------------------------------------------------------
# Each cell takes the first pattern that matches its instance name. The last
# entry of a level takes the cells that the flow added at the level's own top.
UNITS = {
    "tcu": [
        ("u_probe_ingress/*",    "u_probe_ingress",         "#1f77b4"),
        ("u_access_ingress/*",   "u_access_ingress",        "#ff7f0e"),
        ("u_thread_state/*",     "u_thread_state",          "#2ca02c"),
        ("u_conflict_resolver/*", "u_conflict_resolver",    "#d62728"),
        ("u_abort_control/*",    "u_abort_control",         "#9467bd"),
        ("u_sweep_control/*",    "u_sweep_control",         "#8c564b"),
        ("u_slice_control/*",    "u_slice_control",         "#e377c2"),
        ("u_apb_bridge/*",       "u_apb_bridge",            "#bcbd22"),
        ("u_csr_block/*",        "u_csr_block",             "#17becf"),
        ("u_jtag_tap/*",         "u_jtag_tap",              "#393b79"),
        ("u_mbist_control/*",    "u_mbist_control",         "#e7ba52"),
        ("u_mbist_crossing/*",   "u_mbist_crossing",        "#843c39"),
        ("u_reset_*/*",          "u_reset_*",               "#000000"),
        ("hold*",                "hold buffers",            "#7f7f7f"),
        ("*",                    "other cells",             "#c7c7c7"),
    ],
    "tcu_slice": [
        ("u_signatures/*",       "u_signatures",            "#2ca02c"),
        ("u_buffer/*",           "u_buffer",                "#ff7f0e"),
        ("u_lookup/*",           "u_lookup",                "#1f77b4"),
        ("u_ingress/*",          "u_ingress",               "#9467bd"),
        ("u_update/*",           "u_update",                "#d62728"),
        ("u_sweep/*",            "u_sweep",                 "#8c564b"),
        ("u_mbist/*",            "u_mbist",                 "#e377c2"),
        ("hold*",                "hold buffers",            "#7f7f7f"),
        ("*",                    "other cells",             "#c7c7c7"),
    ],
}

BLOCK_FILL    = "#f1ede4"
BLOCK_FRAME   = "#5a5a5a"
SRAM_FILL     = "#a9b4bf"
SRAM_FRAME    = "#2b3a4a"
TEXT_COLOR    = "#000000"

# KLayout draws texts in a bitmap font of fixed pixel size, so the legend is
# laid out in pixels. At resolution 0.25 and twofold oversampling a character
# is 15 pixels wide and a line 28 pixels high.
RESOLUTION    = 0.25
OVERSAMPLING  = 2
CHAR_PIXELS   = 15
LINE_PIXELS   = 28
MARGIN_PIXELS = 24

ORIENTS = {
    "R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
    "MX": db.Trans.M0, "MY": db.Trans.M90, "MXR90": db.Trans.M45, "MYR90": db.Trans.M135,
}


def read_shapes(path):
    """Return the database unit, the die name and box, the macros and the
    cells of a file written by layout_picture.tcl."""
    dbu = None
    die = None
    macros = []
    cells = []
    with open(path) as shapes:
        for number, line in enumerate(shapes, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind == "dbu" and len(fields) == 2:
                dbu = 1.0 / int(fields[1])
            elif kind == "die" and len(fields) == 6:
                die = (fields[1], db.Box(*map(int, fields[2:6])))
            elif kind == "macro" and len(fields) == 8:
                macros.append((unescape(fields[1]), fields[2], fields[3], db.Box(*map(int, fields[4:8]))))
            elif kind == "cell" and len(fields) == 6:
                cells.append((unescape(fields[1]), db.Box(*map(int, fields[2:6]))))
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
    if dbu is None or die is None or not cells:
        sys.exit(f"{path}: no database unit, die or cells")
    return dbu, die, macros, cells


def unescape(name):
    return name.replace("\\", "")


def scope(name):
    """First scope of a hierarchical instance name (g_slice[0], u_sram_p)."""
    return re.split(r"[./]", name)[0]


def color(text):
    return int(text.lstrip("#"), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", help="boxes of the level from layout_picture.tcl")
    parser.add_argument("image", help="PNG file to write")
    parser.add_argument("--block-shapes", action="append", default=[],
                        help="boxes of a hardened block placed in the level, for its macros")
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    args = parser.parse_args()

    dbu, (level, die), macros, cells = read_shapes(args.shapes)
    if level not in UNITS:
        sys.exit(f"no unit colours for level {level}")
    units = UNITS[level]

    blocks = {}
    for path in args.block_shapes:
        block_dbu, (name, block_die), block_macros, _ = read_shapes(path)
        if block_dbu != dbu:
            sys.exit(f"{path}: database unit differs from the level's")
        blocks[name] = (block_die, block_macros)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = dbu
    top = layout.create_cell(level)
    cellview.cell = top

    def add_layer(number, fill, frame, dither=0, width=1):
        layer = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = color(fill)
        properties.frame_color = color(frame)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return layer

    # ------------------------------------------------------------------------
    # Cells by unit
    # ------------------------------------------------------------------------
    unit_layers = [add_layer(number + 1, fill, fill) for number, (_, _, fill) in enumerate(units)]
    counts = [0] * len(units)
    for name, box in cells:
        for number, (pattern, _, _) in enumerate(units):
            if fnmatch.fnmatchcase(name, pattern):
                top.shapes(unit_layers[number]).insert(box)
                counts[number] += 1
                break
    for (_, label, _), count in zip(units, counts):
        print(f"{label:24s} {count:7d} cells")
    empty = [label for (_, label, _), count in zip(units[:-1], counts)
             if count == 0 and label != "hold buffers"]
    if empty:
        sys.exit(f"no cells found for {', '.join(empty)}: was the hierarchy flattened?")

    # ------------------------------------------------------------------------
    # Hardened blocks, SRAMs and die
    # ------------------------------------------------------------------------
    block_layer = add_layer(100, BLOCK_FILL, BLOCK_FRAME, width=2)
    sram_layer = add_layer(101, SRAM_FILL, SRAM_FRAME, width=2)
    die_layer = add_layer(102, "#ffffff", TEXT_COLOR, dither=1, width=2)
    text_layer = add_layer(103, TEXT_COLOR, TEXT_COLOR)
    top.shapes(die_layer).insert(die)

    def add_text(string, x, y, halign):
        text = db.DText(string, db.DTrans(x, y))
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    srams = []
    for name, master, orient, box in macros:
        if master in blocks:
            block_die, block_macros = blocks[master]
            rotation = ORIENTS[orient]
            shift = db.Trans(box.p1 - (rotation * block_die).p1)
            top.shapes(block_layer).insert(box)
            srams += [(shift * rotation * inner, None) for _, _, _, inner in block_macros]
            add_text(scope(name), box.center().x * dbu, box.center().y * dbu, db.HAlign.HAlignCenter)
        elif master.startswith("fakeram"):
            srams.append((box, scope(name)))
        else:
            sys.exit(f"macro {name} of unknown master {master}")
    if not srams:
        sys.exit("no SRAM macros found: are the slice's boxes given with --block-shapes?")
    for box, name in srams:
        top.shapes(sram_layer).insert(box)
        if name:
            add_text(name, box.center().x * dbu, box.center().y * dbu, db.HAlign.HAlignCenter)

    # ------------------------------------------------------------------------
    # Legend and scale bar
    # ------------------------------------------------------------------------
    # The die fills the image width between the margins, which sets the scale.
    pixel = die.width() * dbu / (args.width - 2 * MARGIN_PIXELS)
    left = die.left * dbu
    entries = [(layer, label) for layer, (_, label, _) in zip(unit_layers, units)]
    if blocks:
        entries.append((block_layer, "hardened slice"))
    entries.append((sram_layer, "SRAM fakeram_256x128"))

    swatch_pixels = 2 * CHAR_PIXELS
    row_pixels = LINE_PIXELS + 10
    column_pixels = swatch_pixels + 10 + max(len(label) for _, label in entries) * CHAR_PIXELS + 40
    columns = max(1, (args.width - 2 * MARGIN_PIXELS) // column_pixels)
    rows = math.ceil(len(entries) / columns)
    legend_top = die.bottom * dbu - MARGIN_PIXELS * pixel
    for number, (layer, label) in enumerate(entries):
        column, row = divmod(number, rows)
        x = left + column * column_pixels * pixel
        y = legend_top - (row + 0.5) * row_pixels * pixel
        swatch = db.DBox(x, y - 10 * pixel, x + swatch_pixels * pixel, y + 10 * pixel)
        top.shapes(layer).insert(swatch)
        add_text(label, x + (swatch_pixels + 10) * pixel, y, db.HAlign.HAlignLeft)

    reach = die.width() * dbu / 4
    scale = max(step * 10 ** math.floor(math.log10(reach)) for step in (1, 2, 5)
                if step * 10 ** math.floor(math.log10(reach)) <= reach)
    bar_y = legend_top - (rows + 0.5) * row_pixels * pixel
    top.shapes(text_layer).insert(db.DBox(left, bar_y - 4 * pixel, left + scale, bar_y + 4 * pixel))
    add_text(f"{scale:g} um", left + scale + 10 * pixel, bar_y, db.HAlign.HAlignLeft)

    # ------------------------------------------------------------------------
    # Image
    # ------------------------------------------------------------------------
    margin = MARGIN_PIXELS * pixel
    area = db.DBox(left - margin, bar_y - row_pixels * pixel, die.right * dbu + margin, die.top * dbu + margin)
    height = round(area.height() / pixel)
    view.max_hier()
    view.zoom_box(area)
    if os.path.exists(args.image):
        os.remove(args.image)
    view.save_image_with_options(args.image, args.width, height, OVERSAMPLING, OVERSAMPLING, RESOLUTION,
                                 area, False)
    if not os.path.isfile(args.image) or os.path.getsize(args.image) == 0:
        sys.exit(f"{args.image} was not written")
    print(f"PICTURE {level} {args.image} {args.width}x{height} {os.path.getsize(args.image)} bytes")


if __name__ == "__main__":
    main()

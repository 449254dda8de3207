# ============================================================================
# layout_picture.py  PNG picture of a placed or routed database
# ============================================================================
# Two steps, because the OpenROAD GUI here cannot write images:
#   openroad -python scripts/layout_picture.py dump DB.odb BOXES.json
#   klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES.json -rd png=OUT.png

import json
import sys


# ----------------------------------------------------------------------------
# Dump of instance boxes (OpenROAD)
# ----------------------------------------------------------------------------
def dump(odb_path, boxes_path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    boxes = {"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
             "macros": [], "cells": {}}
    for inst in block.getInsts():
        box = inst.getBBox()
        rect = [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
        master = inst.getMaster()
        if master.isBlock():
            boxes["macros"].append({"name": inst.getName(), "master": master.getName(), "box": rect})
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        group = inst.getName().split("/")[0] if "/" in inst.getName() else "top"
        boxes["cells"].setdefault(group, []).append(rect)
    with open(boxes_path, "w") as handle:
        json.dump(boxes, handle)


# ----------------------------------------------------------------------------
# Picture (KLayout)
# ----------------------------------------------------------------------------
def render(boxes_path, png_path):
    import pya
    boxes = json.load(open(boxes_path))
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    cell_layers = {}

    def add(layer, rect):
        top.shapes(layer).insert(pya.DBox(*rect))

    add(die_layer, boxes["die"])
    for macro in boxes["macros"]:
        add(macro_layer, macro["box"])
    for index, (group, rects) in enumerate(sorted(boxes["cells"].items())):
        cell_layers[group] = layout.layer(10 + index % 8, 0)
        for rect in rects:
            add(cell_layers[group], rect)

    view = pya.LayoutView()
    view.load_layout_from_layout(layout) if hasattr(view, "load_layout_from_layout") else None
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf"]
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if info.layer == 1:
            properties.frame_color = 0x000000
            properties.fill_color = 0xffffff
            properties.dither_pattern = 1
        elif info.layer == 2:
            properties.frame_color = 0x303030
            properties.fill_color = 0x808080
            properties.dither_pattern = 0
        else:
            colour = int(colours[(info.layer - 10) % len(colours)][1:], 16)
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1000, 520)


if __name__ == "__main__" and len(sys.argv) >= 4 and sys.argv[1] == "dump":
    dump(sys.argv[2], sys.argv[3])
elif "boxes" in globals() and "png" in globals():
    render(boxes, png)

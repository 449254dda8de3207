#!/usr/bin/env python3
# ============================================================================
# views_gds.py  GDS outline and pins against the abstract LEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views_lef  # noqa: E402


def layer_map(technology):
    """{'M1': (19, 0), 'M1.PIN': (19, 251), ...} from the kit's LEF/DEF map."""
    text = open(technology).read()
    entries = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        entries[name] = (int(layer), int(datatype))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--technology', required=True)
    parser.add_argument('--label', required=True)
    args = parser.parse_args()

    failures = []
    item = f'gds {args.label}'

    macros = views_lef.read_macros(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    layers = layer_map(args.technology)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name not in macros:
        print(f'FAIL {item}: top cells {[cell.name for cell in tops]}, LEF macros {sorted(macros)}')
        return 1
    top = tops[0]
    macro = macros[top.name]
    unit = layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit))

    # Outline
    origin_x, origin_y = macro['origin']
    width, height = macro['size']
    outline = box(-origin_x, -origin_y, width - origin_x, height - origin_y)
    if top.bbox() != outline:
        failures.append(f'bounding box {top.dbbox()} against LEF SIZE {width} BY {height}')

    # Top-level shapes by layer name, merged once
    regions = {}
    labels = {}

    def region(name):
        if name not in regions:
            index = layout.find_layer(*layers[name]) if name in layers else None
            regions[name] = db.Region(top.shapes(index)) if index is not None else db.Region()
            regions[name].merge()
        return regions[name]

    def texts(name):
        if name not in labels:
            index = layout.find_layer(*layers[name]) if name in layers else None
            found = {}
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        found.setdefault(shape.text_string, []).append(shape.text_pos)
            labels[name] = found
        return labels[name]

    # Pins
    # Signal pins need a label of their own name and a pin shape over every
    # LEF rectangle. Supply pins need the drawn metal, since the unit's GDS
    # carries no supply labels.
    checked = 0
    for name, pin in sorted(macro['pins'].items()):
        if not pin['rects']:
            failures.append(f'pin {name} has no shape in the LEF')
            continue
        supply = pin['use'] in ('POWER', 'GROUND')
        for layer in sorted({rect[0] for rect in pin['rects']}):
            if layer not in layers:
                failures.append(f'pin {name} on {layer}, which the layer map lacks')
                continue
            shapes = db.Region()
            for rect_layer, x0, y0, x1, y1 in pin['rects']:
                if rect_layer == layer:
                    shapes.insert(box(x0, y0, x1, y1))
            if supply:
                cover = region(layer) + region(layer + '.PIN')
            else:
                cover = region(layer + '.PIN')
                places = texts(layer + '.LABEL').get(name, [])
                if not any(shapes.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count()
                           for point in places):
                    failures.append(f'pin {name}: no label on {layer}.LABEL over its shape')
            uncovered = shapes - cover
            if not uncovered.is_empty():
                kind = 'drawn or pin' if supply else 'pin'
                failures.append(f'pin {name}: {uncovered.count()} LEF shapes on {layer} without {kind} shapes in the GDS')
        checked += 1

    # Labels that name no LEF pin
    for name in sorted(layers):
        if name.endswith('.LABEL'):
            for text in sorted(set(texts(name)) - set(macro['pins'])):
                failures.append(f'label {text} on {name} names no LEF pin')

    for failure in failures:
        print(f'FAIL {item}: {failure}')
    if failures:
        return 1
    print(f'PASS {item}: outline {width} x {height} um, {checked} pins on their layers')
    return 0


if __name__ == '__main__':
    sys.exit(main())

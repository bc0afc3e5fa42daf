#!/usr/bin/env python3
# Hand-off abstract against the layout

import re
import sys


class LefError(Exception):
    pass


def read_layer_map(path):
    with open(path) as stream:
        text = stream.read()
    layers = {}
    for name, purpose, number, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        layers.setdefault(name, {})[purpose] = (int(number), int(datatype))
    if not layers:
        raise LefError(f"no PIN or LABEL layers in the layer map of {path}")
    return layers


def lef_statements(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#.*", "", text)
    for number, line in enumerate(text.split("\n"), 1):
        tokens = line.replace(";", " ; ").split()
        statement = []
        for token in tokens:
            if token == ";":
                yield number, statement
                statement = []
            else:
                statement.append(token)
        if statement:
            yield number, statement


def read_lef(path):
    macros = {}
    macro = pin = layer = None
    section = None
    for number, words in lef_statements(path):
        keyword = words[0]
        where = f"{path} line {number}"
        if macro is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if keyword == "UNITS" or words == ["END", "UNITS"] or words == ["END", "LIBRARY"]:
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                continue
        elif pin is not None:
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = words[1]
                continue
            if keyword == "PORT" and len(words) == 1:
                section = "port"
                continue
            if section == "port" and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if section == "port" and keyword == "RECT" and len(words) == 5 and layer:
                pin["rects"].append((layer, tuple(float(value) for value in words[1:])))
                continue
            if section == "port" and words == ["END"]:
                section = layer = None
                continue
            if words == ["END", pin["name"]]:
                pin = None
                continue
        elif section == "obs":
            if keyword in ("LAYER", "RECT"):
                continue
            if words == ["END"]:
                section = None
                continue
        else:
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "rects": []}
                macro["pins"][words[1]] = pin
                continue
            if words == ["OBS"]:
                section = "obs"
                continue
            if words == ["END", macro["name"]]:
                macro = None
                continue
        raise LefError(f"unparsed statement '{' '.join(words)}' at {where}")
    if macro is not None or pin is not None:
        raise LefError(f"{path} ends inside a MACRO or PIN")
    return macros


def main():
    if len(sys.argv) != 4:
        print("usage: handoff_check.py LEF GDS LAYER_MAP")
        return 1
    lef_path, gds_path, map_path = sys.argv[1:]
    try:
        import klayout.db as db
    except ImportError as error:
        print(f"FAIL handoff_layout: no klayout module in {sys.executable} ({error})")
        return 1
    failures = []

    # read the abstract and the layer map
    try:
        layers = read_layer_map(map_path)
        macros = read_lef(lef_path)
    except (OSError, LefError, ValueError) as error:
        print(f"FAIL handoff_layout: {error}")
        return 1
    if len(macros) != 1:
        print(f"FAIL handoff_layout: {lef_path} holds {len(macros)} macros, not one")
        return 1
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        print(f"FAIL handoff_layout: {lef_path} gives no SIZE")
        return 1
    rect_count = sum(len(pin["rects"]) for pin in macro["pins"].values())
    print(f"Abstract {lef_path}: {macro['name']}, {len(macro['pins'])} pins, {rect_count} pin rectangles")

    # read the layout
    print(f"Reading {gds_path}")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"FAIL handoff_layout: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        print(f"FAIL handoff_layout: top cells {[cell.name for cell in tops]} in {gds_path}, expected {macro['name']}")
        return 1
    top = tops[0]
    dbu = layout.dbu

    def to_dbu(value, where):
        units = value / dbu
        if abs(units - round(units)) > 1e-6:
            raise LefError(f"{value} um at {where} is off the {dbu} um grid of the layout")
        return round(units)

    # Compare the outline with the top cell's extent
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    outline = db.Box(to_dbu(-origin_x, "ORIGIN"), to_dbu(-origin_y, "ORIGIN"),
                     to_dbu(width - origin_x, "SIZE"), to_dbu(height - origin_y, "SIZE"))
    extent = top.bbox()
    print(f"Outline {width} x {height} um, top cell extent {extent.width() * dbu:g} x {extent.height() * dbu:g} um")
    if extent != outline:
        failures.append(f"SIZE {width} BY {height} (origin {origin_x} {origin_y}) is {outline.to_dtype(dbu)}, "
                        f"the top cell spans {extent.to_dtype(dbu)}")

    # collect pin shapes and labels of the top cell
    shapes = {}
    labels = {}
    for name, purposes in sorted(layers.items()):
        if "PIN" in purposes:
            index = layout.find_layer(*purposes["PIN"])
            boxes = []
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                        boxes.append(shape.bbox())
                    elif not shape.is_text():
                        failures.append(f"{name} pin shape {shape} is not a rectangle")
            shapes[name] = boxes
        if "LABEL" in purposes:
            index = layout.find_layer(*purposes["LABEL"])
            texts = []
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        texts.append((shape.text_string, shape.text_pos))
            labels[name] = texts
    for name in sorted(layers):
        if shapes.get(name) or labels.get(name):
            print(f"  {name}: {len(shapes.get(name, []))} pin shapes, {len(labels.get(name, []))} labels")

    # Match every abstract rectangle to a pin shape and every pin to a label
    unmatched = {name: list(boxes) for name, boxes in shapes.items()}
    matched_rects = 0
    for pin in macro["pins"].values():
        if not pin["rects"]:
            failures.append(f"pin {pin['name']} has no rectangle in the abstract")
            continue
        boxes = []
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            where = f"pin {pin['name']}"
            if layer not in layers or "PIN" not in layers[layer]:
                failures.append(f"{where} is on {layer}, which has no pin layer in the layer map")
                continue
            try:
                box = db.Box(to_dbu(x1, where), to_dbu(y1, where), to_dbu(x2, where), to_dbu(y2, where))
            except LefError as error:
                failures.append(str(error))
                continue
            boxes.append((layer, box))
            if box in unmatched[layer]:
                unmatched[layer].remove(box)
                matched_rects += 1
            else:
                failures.append(f"{where} {layer} ({x1} {y1} {x2} {y2}) has no pin shape in the layout")
        placed = [(layer, box) for layer, box in boxes
                  for text, position in labels.get(layer, []) if text == pin["name"] and box.contains(position)]
        if boxes and not placed:
            failures.append(f"pin {pin['name']} has no label on its rectangles in the layout")

    # Check that every label and pin shape of the layout is in the abstract
    label_count = 0
    for layer, texts in sorted(labels.items()):
        for text, position in texts:
            label_count += 1
            pin = macro["pins"].get(text)
            if pin is None:
                failures.append(f"label {text} on {layer} at {position.to_dtype(dbu)} is no pin of the abstract")
            elif layer not in {rect_layer for rect_layer, _ in pin["rects"]}:
                failures.append(f"label {text} is on {layer}, which the abstract does not give for that pin")
    for layer, boxes in sorted(unmatched.items()):
        for box in boxes:
            failures.append(f"{layer} pin shape {box.to_dtype(dbu)} is in no pin of the abstract")

    print(f"Matched {matched_rects} of {rect_count} rectangles to pin shapes, {label_count} labels read")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... {len(failures) - 50} more")
    if failures:
        print(f"FAIL handoff_layout: {len(failures)} problems between {lef_path} and {gds_path}")
        return 1
    print(f"PASS handoff_layout: the {len(macro['pins'])} pins and the outline of the abstract match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

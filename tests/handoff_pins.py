#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_pins.py : pins of a LEF abstract against its GDS
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

# Statements of a macro that carry no pin shape
MACRO_SKIPPED = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE")
PIN_SKIPPED = ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
               "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA")


def read_lef(path, macro_name):
    """Pins as {name: [(layer, (x1, y1, x2, y2))]} in microns, the macro size and units."""
    if not os.path.isfile(path):
        raise CheckError(f"no LEF file {path}")
    pins = {}
    size = None
    units = None
    inside = None
    pin = None
    layer = None
    found = False
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            words = line.replace(";", " ").split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]

            if inside is None:
                if keyword == "MACRO" and len(words) == 2:
                    if words[1] != macro_name:
                        raise CheckError(f"{where}: macro {words[1]}, not {macro_name}")
                    inside = "macro"
                    found = True
                elif keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                    units = int(words[2])
                continue

            if inside == "macro":
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    if pin in pins:
                        raise CheckError(f"{where}: pin {pin} given twice")
                    pins[pin] = []
                    inside = "pin"
                elif keyword == "OBS":
                    inside = "obs"
                elif keyword == "END" and words[1:] == [macro_name]:
                    inside = "done"
                elif keyword not in MACRO_SKIPPED:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")
            elif inside == "pin":
                if keyword == "PORT":
                    inside = "port"
                    layer = None
                elif keyword == "END" and words[1:] == [pin]:
                    inside = "macro"
                elif keyword not in PIN_SKIPPED:
                    raise CheckError(f"{where}: unparsed line in pin {pin}: {line.strip()}")
            elif inside == "port":
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 5 and layer:
                    x1, y1, x2, y2 = (float(word) for word in words[1:])
                    pins[pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif keyword == "END" and len(words) == 1:
                    inside = "pin"
                else:
                    raise CheckError(f"{where}: unparsed line in a port of {pin}: {line.strip()}")
            elif inside == "obs":
                if keyword == "END" and len(words) == 1:
                    inside = "macro"
                elif keyword not in ("LAYER", "RECT"):
                    raise CheckError(f"{where}: unparsed line in the obstructions: {line.strip()}")
    if not found:
        raise CheckError(f"{path}: no macro {macro_name}")
    if inside != "done":
        raise CheckError(f"{path}: macro {macro_name} is cut short")
    if size is None or units is None:
        raise CheckError(f"{path}: no SIZE or no DATABASE MICRONS")
    if not pins:
        raise CheckError(f"{path}: macro {macro_name} has no pins")
    for name, shapes in pins.items():
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
    return pins, size


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# Layer names to GDS layers from the KLayout technology's LEF/DEF map,
# such as 'M4.PIN : 40/251'
def read_layer_map(path):
    if not os.path.isfile(path):
        raise CheckError(f"no technology file {path}")
    with open(path) as source:
        text = source.read()
    entries = re.findall(r"'([A-Za-z0-9_]+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text)
    if not entries:
        raise CheckError(f"{path}: no LEF/DEF layer map")
    layers = {}
    for name, purpose, layer, datatype in entries:
        layers[(name, purpose.lstrip(".").lower() or "drawing")] = (int(layer), int(datatype))
    return layers


def read_gds(path, top_name, layer_map, layer_names):
    """Pin boxes {layer: Counter(box)} and labels [(name, layer, x, y)] of the top cell, in database units."""
    if not os.path.isfile(path):
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell {top_name}")

    boxes = {}
    labels = []
    for name in layer_names:
        for purpose in ("pin", "label"):
            if (name, purpose) not in layer_map:
                raise CheckError(f"layer map has no {name}.{purpose.upper()}")
        pin_index = layout.find_layer(*layer_map[(name, "pin")])
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                if shape.is_text():
                    continue
                polygon = shape.polygon
                if polygon is None or not polygon.is_box():
                    raise CheckError(f"{path}: pin shape on {name} is not a rectangle: {shape}")
                box = polygon.bbox()
                boxes.setdefault(name, Counter())[(box.left, box.bottom, box.right, box.top)] += 1
        label_index = layout.find_layer(*layer_map[(name, "label")])
        if label_index is not None:
            for shape in top.shapes(label_index).each(db.Shapes.STexts):
                text = shape.text
                labels.append((text.string, name, text.x, text.y))

    outline = None
    if ("DIEAREA", "drawing") in layer_map:
        index = layout.find_layer(*layer_map[("DIEAREA", "drawing")])
        if index is not None and not top.shapes(index).is_empty():
            outline = top.bbox_per_layer(index)
    return boxes, labels, outline, layout.dbu


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="check that the pins of a LEF abstract match its GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    faults = []
    try:
        pins, size = read_lef(options.lef, options.top)
        layer_map = read_layer_map(options.tech)
        layer_names = sorted(name for name, purpose in layer_map
                             if purpose == "pin" and (name, "label") in layer_map)
        for name, shapes in pins.items():
            for layer, _ in shapes:
                if layer not in layer_names:
                    raise CheckError(f"pin {name} is on {layer}, which has no pin and label layers in the map")
        boxes, labels, outline, dbu = read_gds(options.gds, options.top, layer_map, layer_names)
    except (CheckError, OSError, RuntimeError) as error:
        faults.append(f"ERROR {error}")
        pins = {}

    def to_dbu(box):
        return tuple(int(round(value / dbu)) for value in box)

    if pins:
        # Outline
        expected = (0, 0) + tuple(int(round(value / dbu)) for value in size)
        if outline is None:
            faults.append("FAIL outline: the GDS has no die area shape")
        elif (outline.left, outline.bottom, outline.right, outline.top) != expected:
            faults.append(f"FAIL outline: LEF size {size[0]} x {size[1]} um, GDS die area {outline}")

        # Shapes by layer, as multisets
        lef_boxes = {}
        owners = {}
        for name, shapes in pins.items():
            for layer, box in shapes:
                key = to_dbu(box)
                lef_boxes.setdefault(layer, Counter())[key] += 1
                owners.setdefault((layer, key), set()).add(name)
        for layer in layer_names:
            missing = lef_boxes.get(layer, Counter()) - boxes.get(layer, Counter())
            extra = boxes.get(layer, Counter()) - lef_boxes.get(layer, Counter())
            for key in sorted(missing):
                for name in sorted(owners[(layer, key)]):
                    microns = " ".join(f"{value * dbu:.3f}" for value in key)
                    faults.append(f"FAIL {name}: {layer} rectangle ({microns}) has no pin shape in the GDS")
            for key in sorted(extra):
                microns = " ".join(f"{value * dbu:.3f}" for value in key)
                faults.append(f"FAIL {layer} pin shape ({microns}) in the GDS belongs to no LEF pin")

        # Labels: every pin has one, and each stands on a rectangle of its own pin
        for text, layer, x, y in labels:
            if text not in pins:
                faults.append(f"FAIL label {text} on {layer} at ({x * dbu:.3f} {y * dbu:.3f}) names no LEF pin")
                continue
            inside = [box for pin_layer, box in ((pin_layer, to_dbu(box)) for pin_layer, box in pins[text])
                      if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                faults.append(f"FAIL {text}: label on {layer} at ({x * dbu:.3f} {y * dbu:.3f}) lies on none of its LEF rectangles")
        label_names = {text for text, *_ in labels}
        for name in sorted(pins):
            if name not in label_names:
                faults.append(f"FAIL {name}: no label in the GDS")

    shape_count = sum(len(shapes) for shapes in pins.values())
    verdict = "FAIL" if faults else "PASS"
    summary = (f"handoff_pins {options.top}: {verdict}, {len(pins)} pins with {shape_count} rectangles, "
               f"{len(faults)} faults")
    with open(options.report, "w") as out:
        out.write(f"Pins of {options.lef} against the top cell {options.top} of {options.gds}.\n")
        out.write("Each LEF pin rectangle must be a pin shape on the same layer in the GDS, and no GDS pin shape may\n"
                  "be left over. Each pin must have a label, and each label must name a LEF pin and stand on one of\n"
                  "its rectangles on the same layer. The GDS die area must match the LEF size.\n\n")
        if pins:
            out.write(f"{'layer':<8} {'lef_rects':>10} {'gds_shapes':>11} {'labels':>8}\n")
            for layer in layer_names:
                if layer not in lef_boxes and layer not in boxes:
                    continue
                out.write(f"{layer:<8} {sum(lef_boxes.get(layer, Counter()).values()):>10} "
                          f"{sum(boxes.get(layer, Counter()).values()):>11} "
                          f"{sum(1 for label in labels if label[1] == layer):>8}\n")
            out.write("\n")
        for fault in faults:
            out.write(fault + "\n")
        out.write(summary + "\n")
    for fault in faults[:20]:
        print(fault)
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

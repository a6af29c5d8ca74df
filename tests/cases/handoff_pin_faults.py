#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_pin_faults.py : LEF and GDS copies with one pin fault each
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

OTHER_LAYER = {"M4": "M5", "M5": "M4"}


def signal_pins(lines):
    """(name, first line, last line, layer) of each signal pin, in LEF order."""
    pins = []
    start = None
    name = None
    layer = None
    signal = False
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            start, name, layer, signal = index, words[1], None, False
        elif name and words == ["USE", "SIGNAL"]:
            signal = True
        elif name and words[:1] == ["LAYER"] and layer is None:
            layer = words[1]
        elif name and words == ["END", name]:
            if signal and layer in OTHER_LAYER:
                pins.append((name, start, index, layer))
            name = None
    return pins


def write_lef(lines, path, change):
    copy = list(lines)
    change(copy)
    with open(path, "w") as out:
        out.writelines(copy)


def main():
    parser = argparse.ArgumentParser(description="write LEF and GDS copies with one pin fault each")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.lef) as source:
        lines = source.readlines()
    pins = signal_pins(lines)
    if len(pins) < 5:
        raise SystemExit(f"error: fewer than five signal pins in {options.lef}")
    out = lambda name: os.path.join(options.out, name)
    cases = []

    # A pin moved by 0.144 um in x
    moved, start, end, layer = pins[0]
    def move(copy):
        for index in range(start, end):
            words = copy[index].split()
            if words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                copy[index] = f"        RECT  {x1 + 0.144:.3f} {y1:.3f} {x2 + 0.144:.3f} {y2:.3f} ;\n"
    write_lef(lines, out("moved.lef"), move)
    cases.append(("moved", out("moved.lef"), options.gds, f"FAIL {moved}: {layer} rectangle"))

    # A pin on the other layer
    other, start, end, layer = pins[1]
    def relayer(copy):
        for index in range(start, end):
            if copy[index].split()[:1] == ["LAYER"]:
                copy[index] = copy[index].replace(layer, OTHER_LAYER[layer])
    write_lef(lines, out("layer.lef"), relayer)
    cases.append(("layer", out("layer.lef"), options.gds, f"FAIL {other}: {OTHER_LAYER[layer]} rectangle"))

    # Two pins with their names swapped
    first, first_start, first_end, _ = pins[2]
    second, second_start, second_end, _ = pins[3]
    def swap(copy):
        for index, old, new in ((first_start, first, second), (first_end, first, second),
                                (second_start, second, first), (second_end, second, first)):
            copy[index] = copy[index].replace(old, new)
    write_lef(lines, out("swapped.lef"), swap)
    cases.append(("swapped", out("swapped.lef"), options.gds, f"FAIL {first}: label on"))

    # A line that the check cannot read
    def polygon(copy):
        for index in range(pins[4][1], pins[4][2]):
            if copy[index].split()[:1] == ["RECT"]:
                copy[index] = copy[index].replace("RECT", "POLYGON", 1)
                return
    write_lef(lines, out("unparsed.lef"), polygon)
    cases.append(("unparsed", out("unparsed.lef"), options.gds, "unparsed line in a port of"))

    # A GDS without the label of one pin
    unlabelled = pins[4][0]
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    removed = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each(db.Shapes.STexts)):
            if shape.text.string == unlabelled:
                top.shapes(index).erase(shape)
                removed += 1
    if removed == 0:
        raise SystemExit(f"error: no label {unlabelled} in {options.gds}")
    layout.write(out("unlabelled.gds"))
    cases.append(("unlabelled", options.lef, out("unlabelled.gds"), f"FAIL {unlabelled}: no label in the GDS"))

    # A GDS that is not there
    cases.append(("missing", options.lef, out("nothing.gds"), "ERROR no GDS file"))

    with open(out("expected"), "w") as expected:
        for case in cases:
            expected.write("|".join(case) + "\n")
    print(f"wrote {len(cases)} pin fault cases in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

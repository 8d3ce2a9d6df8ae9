import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Compare the pins of a block's LEF abstract with the pin shapes and labels of its GDS.")
parser.add_argument("--lef", type=Path, required=True)
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
parser.add_argument("--top", required=True)
parser.add_argument("--report", type=Path, required=True)
args = parser.parse_args()

# pin and label purposes of each metal, as the GDS was streamed
mapping = {}
for name, purpose, layer, datatype in re.findall(r"'(met\d)\.(pin|label) : (\d+)/(\d+)'", args.tech.read_text()):
    mapping[(name, purpose)] = (int(layer), int(datatype))
if not mapping:
    sys.exit(f"no metal pin or label layers in {args.tech}")

# LEF pins of the macro, in database units of the GDS
layout = db.Layout()
layout.read(str(args.gds))
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu

lef_pins = {}
macro = None
pin = None
layer = None
for number, line in enumerate(args.lef.read_text().splitlines(), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif macro != args.top:
        continue
    elif words[0] == "PIN":
        pin = words[1]
        lef_pins[pin] = {}
    elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
        pin = None
        layer = None
    elif pin and words[0] == "LAYER":
        layer = words[1]
    elif pin and words[0] == "RECT":
        if layer is None or (layer, "pin") not in mapping:
            sys.exit(f"{args.lef}:{number}: pin {pin} has a shape on layer {layer}, which has no pin purpose")
        x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
        lef_pins[pin].setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    elif pin and words[0] == "POLYGON":
        sys.exit(f"{args.lef}:{number}: polygon pin shapes are not read")
if not lef_pins:
    sys.exit(f"no pins of macro {args.top} in {args.lef}")

faults = []
labelled = set()
metals = sorted({name for name, purpose in mapping})
label_count = 0
for metal in metals:
    # pin shapes against the LEF rectangles of every pin on the layer
    lef_region = db.Region()
    for layers in lef_pins.values():
        if metal in layers:
            lef_region += layers[metal]
    lef_region.merge()
    gds_region = db.Region()
    pin_index = layout.find_layer(*mapping[(metal, "pin")])
    if pin_index is not None:
        gds_region = db.Region(top.shapes(pin_index))
    gds_region.merge()
    for box in (gds_region - lef_region).each():
        faults.append(f"{metal}: GDS pin shape {box.bbox()} is in no LEF pin")
    for box in (lef_region - gds_region).each():
        faults.append(f"{metal}: LEF pin area {box.bbox()} has no GDS pin shape")

    # each label names a pin whose LEF rectangle on the same layer holds it
    label_index = layout.find_layer(*mapping[(metal, "label")])
    if label_index is None:
        continue
    for shape in top.shapes(label_index).each(db.Shapes.STexts):
        label_count += 1
        name = shape.text.string
        point = shape.text.trans.disp
        region = lef_pins.get(name, {}).get(metal)
        if region is None:
            faults.append(f"{metal}: GDS label {name} at {point} names no LEF pin on this layer")
        elif region.interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty():
            faults.append(f"{metal}: GDS label {name} at {point} lies outside its LEF pin")
        else:
            labelled.add(name)

# every pin labelled on at least one of its layers
for name, layers in sorted(lef_pins.items()):
    if name not in labelled:
        faults.append(f"LEF pin {name} has no GDS label on {' or '.join(sorted(layers))}")

with args.report.open("w") as report:
    report.write(f"{args.lef.name} against {args.gds.name}: {len(lef_pins)} LEF pins, {label_count} GDS labels\n\n")
    for text in faults:
        report.write(f"FAULT {text}\n")
    if faults:
        report.write(f"ABSTRACT CHECK FAIL ({len(faults)} faults)\n")
    else:
        report.write("ABSTRACT CHECK PASS\n")
print(args.report.read_text(), end="")
sys.exit(1 if faults else 0)

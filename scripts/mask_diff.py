import argparse
import collections
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="XOR two GDS files of one block layer by layer and list the masks that differ.")
parser.add_argument("--before", type=Path, required=True)
parser.add_argument("--after", type=Path, required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layers", type=Path, action="append", required=True,
                    help="KLayout layer properties (.lyp) or technology (.lyt) file with layer names, first one wins")
parser.add_argument("--extra-layer", action="append", default=[], metavar="L/D=NAME",
                    help="a layer that the stream adds outside the technology files, classed as base")
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--deep", action="store_true", help="XOR every layer whole in deep mode instead of within the changed windows")
args = parser.parse_args()

start = time.time()

# The release may change only the contacts from li1 up, the metals and their vias. Every other layer
# that the block draws is base: wells, active, poly, implants, licon1, li1, and the markers and mask
# layers that the cells and macros draw with them.
ECO_NAMES = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5",
             "cctm1", "cmm1", "cviam", "cmm2", "cviam2", "cmm3", "cviam3", "cmm4", "cviam4", "cmm5"]
BASE_NAMES = ["nwell", "pwell", "dnwell", "pwelliso", "diff", "tap", "fom", "poly", "licon1", "li1",
              "nsdm", "psdm", "lvtn", "hvtp", "hvtr", "hvi", "vhvi", "npc", "ldntm", "hvntm", "tunm", "rpm", "urpm", "ncm",
              "cnwm", "cdnm", "cfom", "cp1m", "cnsdm", "cpsdm", "clvtnm", "chvtpm", "chvtrm", "chvntm", "cldntm",
              "cntm", "ctunm", "conom", "clvom", "cnpc", "cncm", "crpm", "clicm1", "cli1m",
              "areaid", "prBoundary", "boundary", "text", "PLACEMENT_BLK"]
MASK_PURPOSES = {"drawing", "mask", "maskAdd", "maskDrop"}
WHOLE_LAYER_SHARE = 0.25


def layer_class(name):
    base_name = name.split(".")[0]
    if base_name in ECO_NAMES:
        return "eco"
    if base_name in BASE_NAMES:
        return "base"
    return "unclassified"


def read_layer_names(paths, extra):
    names = {}
    for path in paths:
        if path.suffix == ".lyp":
            found = []
            for properties in ElementTree.parse(path).getroot().iter("properties"):
                source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
                name = (properties.findtext("name") or "").split(" - ")[0].strip()
                if source and name:
                    found.append((int(source[1]), int(source[2]), name))
        else:
            found = [(int(layer), int(datatype), name)
                     for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", path.read_text())]
        if not found:
            raise ValueError(f"no layer names in {path}")
        for layer, datatype, name in found:
            names.setdefault((layer, datatype), name)
    for spec in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", spec)
        if not match:
            raise ValueError(f"extra layer {spec} is not L/D=NAME")
        names.setdefault((int(match[1]), int(match[2])), match[3])
    return names


def layer_of(layout, key):
    index = layout.find_layer(*key)
    if index is None or layout.get_info(index).layer < 0:
        return None
    return index


def text_box(text):
    return db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)


# Changed windows of every cell on every layer, in the cell's own coordinates. The diff gives the
# shapes and labels that differ in a cell and the instances that are in one file only. Windows are
# then carried up through every placement of a changed cell, bottom first, to the top.
def changed_windows(layouts, top, differing):
    windows = collections.defaultdict(lambda: collections.defaultdict(db.Region))
    state = {}

    def begin_cell(cell_a, cell_b):
        state["cell"] = cell_a.name

    def begin_layer(info, index_a, index_b):
        state["key"] = (info.layer, info.datatype)

    def shape(item, property_id):
        windows[state["cell"]][state["key"]].insert(item.bbox())
        differing[state["cell"]].add("shapes")

    def text(item, property_id):
        windows[state["cell"]][state["key"]].insert(text_box(item))
        differing[state["cell"]].add("labels")

    # A layer of labels alone has point boxes, which a region drops, so every box is enlarged by
    # one unit.
    def instance(layout):
        def placed(array, property_id):
            for key_index in layout.layer_indexes():
                info = layout.get_info(key_index)
                box = array.bbox_per_layer(layout, key_index)
                if not box.empty():
                    windows[state["cell"]][(info.layer, info.datatype)].insert(box.enlarged(1, 1))
            differing[state["cell"]].add("instances")
        return placed

    diff = db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_polygon_in_a_only += shape
    diff.on_polygon_in_b_only += shape
    diff.on_edge_in_a_only += shape
    diff.on_edge_in_b_only += shape
    diff.on_text_in_a_only += text
    diff.on_text_in_b_only += text
    diff.on_instance_in_a_only += instance(layouts[0])
    diff.on_instance_in_b_only += instance(layouts[1])
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers
             | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails)
    diff.compare(layouts[0].cell(top), layouts[1].cell(top), flags)

    layout = layouts[0]
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if cell.name == top or cell.name not in windows:
            continue
        child = {key: region.merged() for key, region in windows[cell.name].items()}
        for parent in cell.each_parent_inst():
            parent_name = layout.cell(parent.parent_cell_index()).name
            for transform in parent.child_inst().cell_inst.each_cplx_trans():
                for key, region in child.items():
                    windows[parent_name][key] += region.transformed(transform)
    return {key: region.merged() for key, region in windows[top].items() if not region.is_empty()}


def flat_region(layout, cell, index, window):
    if index is None:
        return db.Region()
    if window is None:
        return db.Region(cell.begin_shapes_rec(index), deep_store)
    iterator = db.RecursiveShapeIterator(layout, cell, index, window, True)
    return db.Region(iterator) & window


def flat_texts(layout, cell, index, window):
    if index is None:
        return collections.Counter()
    if window is None:
        iterator = cell.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(layout, cell, index, window.sized(2), False)
    iterator.shape_flags = db.Shapes.STexts
    found = collections.Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def format_key(key):
    return f"{key[0]}/{key[1]}"


faults = []
lines = []
rows = []
changed_base = []
changed_eco = []
changed_other = []
masks = []
only_before = []
only_after = []
differing = collections.defaultdict(set)
timing = {}
deep_store = None

try:
    if args.report.exists():
        args.report.unlink()
    layer_names = read_layer_names(args.layers, args.extra_layer)

    for label, path in (("before", args.before), ("after", args.after)):
        if not path.is_file():
            raise FileNotFoundError(f"{label} file {path} does not exist")
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    timing["read"] = time.time() - start

    for label, path, layout in zip(("before", "after"), (args.before, args.after), layouts):
        if layout.cell(args.top) is None:
            raise ValueError(f"{label} file {path} has no cell {args.top}")
        others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
        if others:
            faults.append(f"{label} file has top cells besides {args.top}: {' '.join(others[:10])}")
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        raise ValueError(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
    dbu = layouts[0].dbu

    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    only_before = sorted(names[0] - names[1])
    only_after = sorted(names[1] - names[0])

    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())
                   if info.layer >= 0})

    deep_store = db.DeepShapeStore()
    deep_store.threads = args.threads

    # windows first: only the places where the hierarchies differ need a flat XOR
    step = time.time()
    if args.deep:
        windows = {key: None for key in keys}
    else:
        windows = changed_windows(layouts, args.top, differing)
        differing.pop(args.top, None)
    timing["hierarchy"] = time.time() - step

    step = time.time()
    tops = [layout.cell(args.top) for layout in layouts]
    top_area = max(top.bbox().area() for top in tops)
    for key in keys:
        name = layer_names.get(key)
        kind = layer_class(name) if name else "unknown"
        label = name or format_key(key)
        indexes = [layer_of(layout, key) for layout in layouts]
        present = "both" if None not in indexes else ("before" if indexes[0] is not None else "after")
        if kind == "unknown":
            faults.append(f"layer {format_key(key)} is in no layer file given")
        elif kind == "unclassified":
            faults.append(f"layer {name} ({format_key(key)}) is neither a base nor an ECO layer")

        # A layer without a window has no shape, label or instance that differs, so its XOR is
        # empty. Wide windows are cheaper in deep mode over the whole layer.
        if args.deep or present != "both":
            window = None
            method = "whole"
        elif key in windows:
            window = windows[key]
            method = "window"
            if window.area() > WHOLE_LAYER_SHARE * top_area:
                window = None
                method = "whole"
        else:
            rows.append((label, format_key(key), kind, present, "-", 0.0, 0))
            continue

        regions = [flat_region(layout, top, index, window) for layout, top, index in zip(layouts, tops, indexes)]
        changed = regions[0] ^ regions[1]
        area = changed.area() * dbu * dbu
        texts = [flat_texts(layout, top, index, window) for layout, top, index in zip(layouts, tops, indexes)]
        label_changes = (texts[0] - texts[1]) + (texts[1] - texts[0])
        labels = sum(label_changes.values())
        rows.append((label, format_key(key), kind, present, method, area, labels))
        if area == 0 and labels == 0:
            continue

        if kind == "eco":
            changed_eco.append(label)
            if name.partition(".")[2] in MASK_PURPOSES:
                masks.append(name.partition(".")[0])
        elif kind == "base":
            changed_base.append(label)
            faults.append(f"base layer {label} ({format_key(key)}) differs by {area:.6f} um2 and {labels} labels")
        else:
            changed_other.append(label)
        if area:
            box = changed.bbox()
            lines.append(f"  {label}: {area:.6f} um2 within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"
                         f" to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        for string, x, y in list(label_changes)[:5]:
            side = "before" if texts[0][(string, x, y)] > texts[1][(string, x, y)] else "after"
            lines.append(f"  {label}: label {string} at ({x * dbu:.3f}, {y * dbu:.3f}) um only {side}")
    timing["xor"] = time.time() - step
    complete = True
except Exception as error:
    traceback.print_exc()
    faults.append(f"check did not complete: {type(error).__name__}: {error}")
    complete = False

elapsed = time.time() - start
verdict = "MASK CHECK FAIL" if faults else "MASK CHECK PASS"

report = [f"top cell {args.top}",
          f"before {args.before}",
          f"after  {args.after}",
          f"mode   {'deep, every layer whole' if args.deep else 'hierarchical, flat XOR within the changed windows'}",
          ""]
summary = []
if complete:
    report.append(f"{'layer':<22} {'gds':>7}  {'class':<12} {'in':<6} {'xor':<6} {'changed_um2':>14} {'labels':>7}")
    for name, key, kind, present, method, area, labels in rows:
        report.append(f"{name:<22} {key:>7}  {kind:<12} {present:<6} {method:<6} {area:>14.6f} {labels:>7}")
    report.append("")
    summary = [f"layers compared: {len(rows)}",
               f"base layers changed: {' '.join(changed_base) or 'none'}",
               f"ECO layers changed: {' '.join(changed_eco) or 'none'}",
               f"other layers changed: {' '.join(changed_other) or 'none'}",
               f"masks changed: {' '.join(dict.fromkeys(masks)) or 'none'}",
               f"cells only in before: {' '.join(only_before) or 'none'}",
               f"cells only in after: {' '.join(only_after) or 'none'}",
               "cells that differ: " + ("not compared in deep mode" if args.deep else
                                        ", ".join(f"{name} ({'/'.join(sorted(causes))})"
                                                  for name, causes in sorted(differing.items())) or "none")]
    if lines:
        summary += ["changes:"] + lines
    summary.append(f"run time {elapsed:.1f} s (read {timing['read']:.1f}, hierarchy {timing['hierarchy']:.1f}, xor {timing['xor']:.1f})")
summary += [f"fault: {fault}" for fault in faults]
summary.append(verdict)

args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(report + summary) + "\n")
print("\n".join(summary))
sys.exit(1 if faults else 0)

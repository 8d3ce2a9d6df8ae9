#!/usr/bin/env python3
"""Picture of the ECO's routed layout, with the spare cells that it uses and the nets that it
routed anew drawn over the layout."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--touched', required=True)
    parser.add_argument('--layers', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1600)
    args = parser.parse_args()

    cells = [line.split()[1] for line in open(args.edits) if line.startswith('check ')]
    nets = [line.split()[0] for line in open(args.touched) if line.split()[1] != 'removed']
    text = open(args.def_file).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    scale = layout.dbu * units

    # spare cells in use, as squares large enough to see on the whole die
    cell_layer = layout.layer(db.LayerInfo(250, 0, 'eco cells'))
    for name in cells:
        match = re.search(r'^\s*- %s \S+ \+ \w+ \( (\d+) (\d+) \)' % re.escape(name), text, re.M)
        if not match:
            raise SystemExit(f'no component {name}')
        x, y = (int(value) / scale for value in match.groups())
        half = 15.0 / layout.dbu
        top.shapes(cell_layer).insert(db.Box(x - half, y - half, x + half, y + half))

    # the touched nets' wires, widened
    wire_layer = layout.layer(db.LayerInfo(251, 0, 'eco wires'))
    net_text = text[text.index('\nNETS '):]
    for name in nets:
        block = re.search(r'^    - %s .*?;\s*$' % re.escape(name), net_text, re.M | re.S).group(0)
        for segment in re.finditer(r'(?:ROUTED|NEW) (met\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)', block):
            x1, y1 = int(segment.group(2)), int(segment.group(3))
            x2 = x1 if segment.group(4) == '*' else int(segment.group(4))
            y2 = y1 if segment.group(5) == '*' else int(segment.group(5))
            path = db.Path([db.Point(x1 / scale, y1 / scale), db.Point(x2 / scale, y2 / scale)], 5.0 / layout.dbu)
            top.shapes(wire_layer).insert(path)

    for layer, colour in ((cell_layer, 0xff0000), (wire_layer, 0xffff00)):
        props = lay.LayerPropertiesNode()
        props.source = f'{layout.get_info(layer).layer}/0@1'
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    # At this scale the wells and the upper metals' straps cover the die, so only met1, met2
    # and the marks are drawn.
    shown = {(68, 20), (69, 20), (250, 0), (251, 0)}
    walk = view.begin_layers()
    while not walk.at_end():
        node = walk.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        walk.next()

    view.max_hier()
    view.zoom_fit()
    height = int(args.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(args.out, args.width, height)


if __name__ == '__main__':
    main()

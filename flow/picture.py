#!/usr/bin/env python3
"""Layout picture from the outline dump of flow/picture.tcl."""
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "core": (0x808080, None, 1),
    "blockage": (0xC0A000, 0xC0A000, 9),
    "logic": (0x4A7FC0, 0x4A7FC0, 0),
    "buffer": (0x40B040, 0x40B040, 0),
    "flop": (0xE07020, 0xE07020, 0),
    "tap": (0x606060, 0x606060, 0),
    "macro": (0x9040A0, 0x9040A0, 0),
    "pin": (0x000000, 0x000000, 0),
    "die": (0x000000, None, 1),
}


def main(dump, png, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("irb_top")
    layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(STYLE)}
    with open(dump) as handle:
        for line in handle:
            kind, *coords = line.split()
            if kind not in layers:
                raise SystemExit(f"picture: unknown shape kind {kind}")
            x1, y1, x2, y2 = (int(value) for value in coords)
            if kind == "pin":
                grow = 400
                x1, y1, x2, y2 = x1 - grow, y1 - grow, x2 + grow, y2 + grow
            top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, (frame, fill, dither)) in enumerate(STYLE.items(), start=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.frame_color = frame
        if fill is None:
            props.dither_pattern = 1
            props.width = 2
        else:
            props.fill_color = fill
            props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"picture: wrote {png}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: picture.py DUMP PNG")
    main(sys.argv[1], sys.argv[2], 1200)

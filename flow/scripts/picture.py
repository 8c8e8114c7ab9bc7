"""Placement picture from the boxes that report.tcl dumps."""

import sys

import klayout.db as kdb
import klayout.lay as klay

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0x637939]
FIXED = {
    "die": (0x000000, None),
    "core": (0x808080, None),
    "hard": (0x404040, 0xc0c0c0),
    "soft": (0xa0a0a0, 0xe8e8e8),
    "macro": (0x202020, 0x606060),
    "pin": (0xff0000, 0xff0000),
}


def main(table, image):
    print(f"picture: reading {table}")
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    die = None

    # Put each kind of box on its own layer
    with open(table) as boxes:
        for line in boxes:
            kind, *coords = line.rstrip("\n").split("\t")
            x1, y1, x2, y2 = (float(value) for value in coords)
            if kind not in layers:
                layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            box = kdb.DBox(x1, y1, x2, y2)
            if kind in ("die", "core"):
                top.shapes(layers[kind]).insert(kdb.DPath(
                    [kdb.DPoint(x1, y1), kdb.DPoint(x2, y1), kdb.DPoint(x2, y2),
                     kdb.DPoint(x1, y2), kdb.DPoint(x1, y1)], 0.3))
            else:
                top.shapes(layers[kind]).insert(box)
            if kind == "die":
                die = box

    # Write a legend of units under the die, four to a line
    units = sorted(kind for kind in layers if kind.startswith("unit:"))
    legend = layout.layer(100, 0, "legend")
    step = die.width() / 4.0
    for index, unit in enumerate(units):
        x = die.left + step * (index % 4)
        y = die.bottom - 8.0 * (index // 4 + 1)
        top.shapes(layers[unit]).insert(kdb.DBox(x, y, x + 4.0, y + 4.0))
        top.shapes(legend).insert(kdb.DText(unit[5:], kdb.DTrans(x + 6.0, y)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)

    # Colour the layers: units from the palette, the rest fixed
    numbers = dict((kind, number + 1) for number, kind in enumerate(layers))
    numbers["legend"] = 100
    for kind, number in numbers.items():
        if kind in FIXED:
            frame, fill = FIXED[kind]
        elif kind.startswith("unit:"):
            frame = fill = PALETTE[units.index(kind) % len(PALETTE)]
        else:
            frame, fill = 0x000000, None
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = frame
        node.fill_color = fill if fill is not None else frame
        node.dither_pattern = 0 if fill is not None else 1
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, 900)
    print(f"picture: wrote {image}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

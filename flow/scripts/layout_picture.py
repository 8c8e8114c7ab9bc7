"""Layout picture from the final GDS."""

import sys

import klayout.lay as klay


def main(gds, properties, image, width):
    print(f"layout_picture: reading {gds}")
    view = klay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()

    # Show the signal layers M2 to M7 only; the supply straps on M8 and M9
    # cover the whole core
    colors = {20: 0x3060ff, 30: 0xff4040, 40: 0x30c030, 50: 0xffa020, 60: 0xc040ff, 70: 0x20d0d0}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        number = properties.source_layer
        properties.visible = number in colors
        if number in colors:
            properties.fill_color = colors[number]
            properties.frame_color = colors[number]
            properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
        layer.next()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    # Keep the height in the die's proportion
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(image, width, height)
    print(f"layout_picture: wrote {image} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]))

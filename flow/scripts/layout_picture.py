"""Layout picture from the final GDS."""

import sys

import klayout.lay as klay


def main(gds, properties, image, width):
    print(f"layout_picture: reading {gds}")
    view = klay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    # Keep the height in the die's proportion
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(image, width, height)
    print(f"layout_picture: wrote {image} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]))

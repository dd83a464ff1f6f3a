"""Layout picture

Renders a GDS file to a PNG for the documents, with the routing layers M2
to M5 shown, so that the cells and wires are seen under the power straps.
Usage: layout_picture.py GDS PNG [WIDTH]
"""

import sys

import klayout.lay as lay

# GDS layer numbers of M2 to M5 in the ASAP7 layer map
SHOWN_LAYERS = {20, 30, 40, 50}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py GDS PNG [WIDTH]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1200

    # Load the layout and show its whole hierarchy
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()

    # Show M2 to M5 only
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        visible = properties.source_layer in SHOWN_LAYERS
        properties.visible = visible
        shown += visible
        layers.next()
    if not shown:
        sys.exit(f"layout_picture: {gds} has none of the layers {sorted(SHOWN_LAYERS)}")

    # Keep the die's aspect ratio
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"layout_picture: wrote {png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()

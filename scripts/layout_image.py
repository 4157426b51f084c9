"""Draws a GDS file as a PNG picture in KLayout's default colours.

usage: layout_image.py LAYOUT.gds PICTURE.png [WIDTH [LAYERS]]

LAYERS is a comma-separated list of GDS layer numbers to show; all layers are shown without it.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    view = lay.LayoutView()
    view.load_layout(sys.argv[1], True)
    if len(sys.argv) > 4:
        shown = {int(number) for number in sys.argv[4].split(",")}
        found = set()
        layers = view.begin_layers()
        while not layers.at_end():
            node = layers.current().dup()
            node.visible = node.source_layer in shown
            if node.visible:
                found.add(node.source_layer)
            view.set_layer_properties(layers, node)
            layers.next()
        if found != shown:
            sys.exit(f"layout_image: layers {sorted(shown - found)} are not in {sys.argv[1]}")
    view.max_hier()
    view.zoom_fit()
    cell = view.active_cellview().cell
    box = cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(sys.argv[2], width, height)
    print(f"layout_image: {sys.argv[2]}, {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()

"""Draws a GDS file as a PNG picture, all layers in KLayout's default colours.

usage: layout_image.py LAYOUT.gds PICTURE.png [WIDTH]
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    view = lay.LayoutView()
    view.load_layout(sys.argv[1], True)
    view.max_hier()
    view.zoom_fit()
    cell = view.active_cellview().cell
    box = cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(sys.argv[2], width, height)
    print(f"layout_image: {sys.argv[2]}, {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()

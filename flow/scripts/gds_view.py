import shutil
import sys

import klayout.db as db

source, target, level = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source} has {len(tops)} top cells, 1 expected")
top = tops[0]

# a layout already named after the level is copied as it is
if top.name == level:
    shutil.copyfile(source, target)
    print(f"gds_view: {target} copied, top cell {level}")
    sys.exit(0)

if layout.has_cell(level):
    sys.exit(f"{source} already holds a cell {level} besides its top cell {top.name}")
design = top.name
top.name = level

# no timestamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds_view: {target} written, top cell {design} renamed {level}")

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell("SDFHx1_ASAP7_75t_L")
if cell is None or cell.bbox().empty():
    sys.exit("no layout of SDFHx1_ASAP7_75t_L in " + source)
cell.clear_shapes()
layout.write(target)

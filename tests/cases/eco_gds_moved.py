import os
import sys

import klayout.db as db

source, folder = sys.argv[1:3]
flop = "spare_axi_00_dff_0"
site = 0.054

# MOVED FLOP
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = 0
for instance in top.each_inst():
    if instance.property(1) == flop:
        instance.transform(db.Trans(db.Vector(round(site / layout.dbu), 0)))
        moved += 1
if moved != 1:
    sys.exit("found %d instances named %s in %s" % (moved, flop, source))
layout.write(os.path.join(folder, "moved.gds"))

# ADDED WIRE
# A short M3 stub in the north-west corner, on a layer that a metal-only fix may change.
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.DBox(10.0, 100.0, 10.024, 102.0).to_itype(layout.dbu))
layout.write(os.path.join(folder, "wire.gds"))

# TRUNCATED FILE
with open(source, "rb") as whole:
    head = whole.read(4096)
with open(os.path.join(folder, "truncated.gds"), "wb") as part:
    part.write(head)

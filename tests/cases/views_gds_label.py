import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string == "tx1_data[7]":
            shape.text_trans = db.Trans(shape.text_trans.disp + db.Vector(round(2.0 / layout.dbu), 0))
            moved += 1
if moved != 1:
    sys.exit("found %d labels of tx1_data[7] in %s" % (moved, source))
layout.write(target)

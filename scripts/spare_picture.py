# Map of the spare groups over the die and the macros, from the final DEF
# and the table of groups, drawn with KLayout.
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, table, png = sys.argv[1:4]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cdu")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)

# DIE AND MACROS
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {"fakeregfile_128x64": None, "fakeregfile_64x64": None}
for name in sizes:
    lef = open(f"{sys.argv[4]}/{name}.lef").read()
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
    sizes[name] = (float(width), float(height))
scale = 1000 / units
top.shapes(die_layer).insert(db.Box(*(round(v * scale) for v in die)))
macros = 0
for master, x, y in re.findall(r"- \S+ (fakeregfile_\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
    width, height = sizes[master]
    x0, y0 = round(int(x) * scale), round(int(y) * scale)
    top.shapes(macro_layer).insert(db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000)))
    macros += 1

# SPARE GROUPS
groups = 0
with open(table) as rows:
    for row in csv.DictReader(line for line in rows if not line.startswith("#")):
        box = [round(float(row[key]) * 1000) for key in ("x1_um", "y1_um", "x2_um", "y2_um")]
        top.shapes(spare_layer).insert(db.Box(*box).enlarged(300))
        groups += 1
if not macros or not groups:
    sys.exit(f"nothing to draw: {macros} macros, {groups} groups")

view = lay.LayoutView()
index = view.show_layout(layout, False)
for layer, fill, frame in ((die_layer, 0x303030, 0xa0a0a0), (macro_layer, 0xb8d880, 0x000000), (spare_layer, 0xe02020, 0xe02020)):
    props = lay.LayerProperties()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 980, 580)
print(f"{groups} spare groups over {macros} macros drawn to {png}")

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base", help="layout of release 1.2")
parser.add_argument("revised", help="layout of revision 2")
parser.add_argument("--platform", required=True)
parser.add_argument("--top", default="cdu")
parser.add_argument("--first-metal", default="M1")
parser.add_argument("--last-metal", default="M7")
args = parser.parse_args()


def stop(message):
    print("GDS COMPARE FAIL: " + message)
    sys.exit(1)


# LAYER NAMES
# The routing layers are numbered by the LEF and DEF layer map of the kit's
# technology file, and every layer is named from its layer properties.
lyt = os.path.join(args.platform, "KLayout", "asap7.lyt")
lyp = os.path.join(args.platform, "KLayout", "asap7.lyp")
try:
    with open(lyt) as text:
        found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text.read(), re.S)
    with open(lyp) as text:
        properties = text.read()
except OSError as error:
    stop("can't read the kit's layer files: %s" % error)
if not found:
    stop("no layer map for LEF and DEF in " + lyt)
routing_numbers = {}
for entry in re.findall(r"'([^']+)'", found.group(1)):
    name, number = [part.strip() for part in entry.split(":")]
    if re.fullmatch(r"[MV]\d", name):
        routing_numbers[name] = int(number.split("/")[0])
names = {}
for layer, datatype, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", properties):
    names[(int(layer), int(datatype))] = purpose

# M1 to M7 and the vias between them may change in a metal-only revision. V0
# and everything below it, V7 and everything above it must stay as they are.
first = int(args.first_metal[1:])
last = int(args.last_metal[1:])
wanted = ["M%d" % level for level in range(first, last + 1)] + ["V%d" % level for level in range(first, last)]
missing = [name for name in wanted if name not in routing_numbers]
if missing:
    stop("the layer map of %s has no %s" % (lyt, ", ".join(missing)))
metal_only = {routing_numbers[name] for name in wanted}


def layer_class(layer):
    if layer in metal_only:
        return "metal"
    if layer in (routing_numbers.get("V%d" % level) for level in range(last, 10)) or \
            layer in (routing_numbers.get("M%d" % level) for level in range(last + 1, 10)):
        return "upper"
    return "base"


# LAYOUTS
def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop("can't read %s: %s" % (path, str(error).splitlines()[0]))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        stop("%s has top cells %s, not %s alone" % (path, ", ".join(tops) or "none", args.top))
    return layout


base = read(args.base)
revised = read(args.revised)
if abs(base.dbu - revised.dbu) > 1e-12:
    stop("database units differ: %g um and %g um" % (base.dbu, revised.dbu))
step = base.dbu


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


base_layers = layer_indexes(base)
revised_layers = layer_indexes(revised)
base_top = base.cell(args.top)
revised_top = revised.cell(args.top)


# LAYER BY LAYER
# The two files are XORed layer by layer from the top through every level of
# cells, so that a moved or swapped cell shows on each layer that it draws.
store = db.DeepShapeStore()
store.threads = 4


def shapes_of(top, layers, key):
    if key not in layers:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(layers[key]), store), db.Texts(top.begin_shapes_rec(layers[key]))


rows = []
failed = []
for key in sorted(set(base_layers) | set(revised_layers)):
    kind = layer_class(key[0])
    base_region, base_texts = shapes_of(base_top, base_layers, key)
    revised_region, revised_texts = shapes_of(revised_top, revised_layers, key)
    difference = base_region ^ revised_region
    area = difference.area() * step * step
    base_labels = collections.Counter((text.string, text.x, text.y) for text in base_texts.each())
    revised_labels = collections.Counter((text.string, text.x, text.y) for text in revised_texts.each())
    text_changes = sum(((base_labels - revised_labels) + (revised_labels - base_labels)).values())
    differs = not difference.is_empty() or text_changes > 0
    if differs and kind != "metal":
        failed.append("%d/%d" % key)
    rows.append((key, names.get(key, "unnamed"), kind, differs, difference.count(), area, text_changes))

print("%-7s %-18s %-6s %-7s %10s %14s %6s" % ("layer", "name", "class", "differs", "polygons", "area (um2)", "labels"))
for key, name, kind, differs, polygons, area, text_changes in rows:
    print("%-7s %-18s %-6s %-7s %10d %14.6f %6d" % (
        "%d/%d" % key, name, kind, "yes" if differs else "no", polygons, area, text_changes))
print("shapes of every level below %s; polygons and area of the XOR, labels found in one file only" % args.top)

if not rows:
    stop("no layer in either file")
changed = [("%d/%d" % row[0]) for row in rows if row[3]]
if failed:
    stop("%d layers outside %s to %s differ: %s" % (len(failed), args.first_metal, args.last_metal, ", ".join(failed)))
print("GDS COMPARE PASS: %d layers, %d differ, all of them on %s to %s%s" % (
    len(rows), len(changed), args.first_metal, args.last_metal, (" (" + ", ".join(changed) + ")") if changed else ""))

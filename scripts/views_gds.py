import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--platform", required=True)
parser.add_argument("--black-box", action="append", default=[], help="a master streamed without layout")
parser.add_argument("--top", default="cdu")
args = parser.parse_args()

failures = 0


def verdict(ok, message, examples=()):
    global failures
    examples = list(examples)
    if examples:
        message += ": " + "; ".join(str(item) for item in examples[:5])
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


def stop(message):
    print("VIEWS CHECK FAIL: " + message)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LAYER MAP
# The stream takes its layers from the platform's technology file, so the
# pin and label layers are looked up there.
lyt = os.path.join(args.platform, "KLayout", "asap7.lyt")
with open(lyt) as text:
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text.read(), re.S)
if not found:
    stop("no layer map for LEF and DEF in " + lyt)
layer_map = {}
for entry in re.findall(r"'([^']+)'", found.group(1)):
    name, number = [part.strip() for part in entry.split(":")]
    layer, datatype = number.split("/")
    layer_map[name] = (int(layer), int(datatype))
if "BOUNDARY" not in layer_map:
    stop("no BOUNDARY layer in " + lyt)

# MASTER SIZES
lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
lef_files += [os.path.join(args.platform, "lef", name + ".lef") for name in args.black_box]
sizes = {}
for path in lef_files:
    if not os.path.exists(path):
        stop("no LEF " + path)
    macro = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["ORIGIN"] and macro and (float(words[1]), float(words[2])) != (0.0, 0.0):
                stop("%s has its origin off zero in %s" % (macro, path))

# FINAL DEF
components = {}
via_names = set()
def_units = None
die = None
section = None
with open(args.def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            def_units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
        elif words[0] in ("VIAS", "COMPONENTS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not placed:
                stop("unplaced or unparsed component: " + line.strip())
            components[unescape(words[1])] = (words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4))
if def_units is None or die is None or len(die) != 4 or not components:
    stop("no units, rectangular die or components in " + args.def_file)
with open(os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")) as text:
    technology = text.read()
via_names.update(re.findall(r"^VIA (\S+)", technology, re.M))
found = re.search(r"^\s*MANUFACTURINGGRID ([0-9.]+) ;", technology, re.M)
if not found:
    stop("no manufacturing grid in the technology LEF")
grid = float(found.group(1))

# STREAM
layout = db.Layout()
layout.read(args.gds)
step = layout.dbu
scale = 1.0 / (def_units * step)
if abs(scale - round(scale)) > 1e-9:
    stop("DEF units of %d don't fall on the stream's grid of %g um" % (def_units, step))
scale = round(scale)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [args.top], "one top cell %s (%s)" % (args.top, ", ".join(tops)))
top = layout.cell(args.top)
if top is None:
    stop("no cell %s in %s" % (args.top, args.gds))

die_box = db.Box(*[value * scale for value in die])
bounds = top.bbox()
tolerance = round(grid / step)
verdict(max(abs(bounds.left - die_box.left), abs(bounds.bottom - die_box.bottom),
            abs(bounds.right - die_box.right), abs(bounds.top - die_box.top)) <= tolerance,
        "bounding box %s um, die %s um, within %g um" % (top.dbbox(), die_box.to_dtype(step), grid))

# MASTERS
# Every master that the DEF places must be a cell whose outline equals its
# LEF size, with layout, but for the register files, which the kit has no
# layout for. Those must stream as empty cells. No other cell may be empty.
placed_masters = set(master for master, *_ in components.values())
boundary = layout.layer(*layer_map["BOUNDARY"])
missing = []
wrong_outline = []
for name in sorted(placed_masters):
    cell = layout.cell(name)
    if cell is None or name not in sizes:
        missing.append(name + (" (no LEF)" if name not in sizes else ""))
        continue
    if name in args.black_box:
        continue
    width, height = [round(value / step) for value in sizes[name]]
    outline = cell.bbox_per_layer(boundary)
    if outline != db.Box(0, 0, width, height):
        wrong_outline.append("%s %s" % (name, outline))
drawn = [index for index in layout.layer_indexes() if index != boundary]
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
hollow = [name for name in sorted(placed_masters - set(args.black_box)) if layout.cell(name) is not None
          and all(layout.cell(name).bbox_per_layer(index).empty() for index in drawn)]
verdict(not missing, "%d masters placed in the DEF, each a cell of the stream" % len(placed_masters), missing)
verdict(not wrong_outline and not hollow,
        "%d standard cells with layout, each bounded by its LEF size" % (len(placed_masters - set(args.black_box))),
        wrong_outline + [name + " empty" for name in hollow])
black_boxes = sorted(set(args.black_box) & placed_masters)
verdict(empty == black_boxes, "empty cells %s, the register files without layout (expected %s)"
        % (", ".join(empty) or "none", ", ".join(black_boxes)))

# INSTANCES OF THE TOP
# Each DEF component is a named instance of its master, fill and taps
# included. Vias of the routing stream as instances of via cells and are
# counted apart.
orientations = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FN": 6}   # rotation codes, mirrored from 4 up
seen = {}
vias = 0
unknown = collections.Counter()
arrays = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") and name[4:] in via_names:
        vias += instance.size()
        continue
    if instance.is_regular_array():
        arrays += 1
    component = instance.property(1)
    if name not in placed_masters or component is None:
        unknown[name] += 1
        continue
    if component in seen:
        unknown["%s named twice" % component] += 1
    seen[component] = (name, instance.trans)
verdict(not arrays and not unknown, "every instance of the top a component or a via",
        ["%s x%d" % item for item in unknown.items()] + (["%d arrays of cells" % arrays] if arrays else []))

wrong_place = []
misplaced = set()
absent = []
for component, (master, x, y, orient) in components.items():
    if component not in seen:
        absent.append(component)
        continue
    name, trans = seen[component]
    width, height = [round(value / step) for value in sizes.get(master, (0, 0))]
    if orient in ("W", "E"):
        width, height = height, width
    expected = db.Box(x * scale, y * scale, x * scale + width, y * scale + height)
    outline = trans * db.Box(0, 0, *[round(value / step) for value in sizes.get(master, (0, 0))])
    if name != master or orient not in orientations or trans.rot != orientations[orient] or outline != expected:
        wrong_place.append("%s %s %s at %s, DEF %s %s (%d %d)" % (component, name, trans.to_s(), outline, master, orient, x, y))
        misplaced.add(component)
extra = sorted(set(seen) - set(components))
kinds = collections.Counter()
for master, *_ in components.values():
    if master in args.black_box:
        kinds["register files"] += 1
    elif master.startswith("TAPCELL"):
        kinds["taps"] += 1
    elif master.startswith(("FILLER", "DECAP")):
        kinds["fill"] += 1
    else:
        kinds["other cells"] += 1
verdict(not absent and not extra,
        "%d named instances in the top, %d components in the DEF (%s), %d via instances apart"
        % (len(seen), len(components), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), vias),
        [component + " missing" for component in absent] + [component + " extra" for component in extra])
verdict(not wrong_place, "every component at its DEF place and orientation", wrong_place)
macros = [component for component, (master, *_) in components.items() if master in args.black_box]
verdict(len(macros) > 0 and all(component in seen and component not in misplaced for component in macros),
        "%d register files referenced at their places" % len(macros))

# PINS
# Every pin of the abstract must be a label on its layer inside its shape, and
# a pin shape on the same layer must cover it.
pins = collections.defaultdict(list)
with open(args.lef) as text:
    pin = None
    layer = None
    for line in text:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            pins[pin].append((layer, db.Box(*[round(float(value) / step) for value in words[1:5]])))
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER;", "POWER", "GROUND;", "GROUND"):
            pins[pin].append(("supply", None))
if not pins:
    stop("no pins in " + args.lef)

labels = collections.defaultdict(list)
pin_shapes = collections.defaultdict(list)
for name, (layer, datatype) in layer_map.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if name.endswith(".LABEL") and shape.is_text():
            labels[shape.text_string].append((name[:-6], shape.text_pos))
        elif name.endswith(".PIN") and not shape.is_text():
            pin_shapes[name[:-4]].append(shape.bbox())

signal = 0
unlabelled = []
unshaped = []
for pin, shapes in sorted(pins.items()):
    supply = ("supply", None) in shapes
    shapes = [shape for shape in shapes if shape[0] != "supply"]
    signal += not supply
    if not any(layer == label_layer and box.contains(position)
               for layer, box in shapes for label_layer, position in labels.get(pin, [])):
        unlabelled.append("%s (%s)" % (pin, ", ".join("%s %s" % (layer, position.to_dtype(step))
                                                       for layer, position in labels.get(pin, [])) or "no label"))
    if not all(any(pin_box.contains(box.p1) and pin_box.contains(box.p2) for pin_box in pin_shapes.get(layer, []))
               for layer, box in shapes):
        unshaped.append(pin)
stray = sorted(set(labels) - set(pins))
verdict(not unlabelled, "%d signal and %d supply pins of the abstract labelled on their layer inside their shape"
        % (signal, len(pins) - signal), unlabelled)
verdict(not unshaped, "every pin shape of the abstract covered by a pin shape of the stream", unshaped)
verdict(not stray, "no label that is not a pin of the abstract", stray)

if failures:
    stop("%d checks of the GDS failed" % failures)
print("VIEWS CHECK PASS: GDS")

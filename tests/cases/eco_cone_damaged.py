#!/usr/bin/env python3
"""A copy of the revision 2 netlist with the two inputs of one gate swapped in the cone of
u_pacing_lane.level_s4[10], for the cone check."""

import re
import sys

source, output = sys.argv[1:]
text = open(source).read()
flop = re.search(r"\\u_pacing_lane\.level_s4\[10\]\$\S*\s+\((.*?)\);", text, re.S)
if not flop:
    sys.exit("eco_cone_damaged: no u_pacing_lane.level_s4[10] flop")
d_net = re.search(r"\.D\(([^()]*)\)", flop.group(1)).group(1).strip()
gate = re.search(r"(\n\s*\w+\s+\S+\s+\((?:(?!\);).)*?\.Y\(" + re.escape(d_net) + r"\)(?:(?!\);).)*?\);)", text, re.S)
if not gate:
    sys.exit(f"eco_cone_damaged: no gate drives {d_net}")
body = gate.group(1)
pins = re.findall(r"\.(A1?|B1?)\(([^()]*)\)", body)
if len(pins) < 2:
    sys.exit("eco_cone_damaged: the gate has no two inputs to swap")
(first, first_net), (second, second_net) = pins[0], pins[1]
swapped = body.replace(f".{first}({first_net})", ".@FIRST@").replace(f".{second}({second_net})", f".{second}({first_net})")
swapped = swapped.replace(".@FIRST@", f".{first}({second_net})")
open(output, "w").write(text.replace(body, swapped, 1))

#!/usr/bin/env python3
"""Compare the revision 2 DEF with release 1.2's: cells, and the nets whose wires changed.

Fails when a cell was added, removed, moved or resized, or when a clock net, a link-lane
net or a forwarded clock other than the leaf that the hold flop joined has new wires.
"""

import re
import sys

LANE_PORT = re.compile(r"^(tx|rx)[01]_(data|frame|clk)")


def sections(path):
    components = {}
    nets = {}
    pins = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    mode = None
    current = None
    for line in lines:
        if re.match(r"^COMPONENTS\s", line):
            mode = "components"
            continue
        if re.match(r"^NETS\s", line):
            mode = "nets"
            continue
        if re.match(r"^PINS\s", line):
            mode = "pins"
            continue
        if line.startswith("END "):
            mode = None
            current = None
            continue
        if mode is None:
            continue
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            if mode == "components":
                components[current] = line
            elif mode == "nets":
                nets[current] = [line]
            else:
                pins[current] = [line]
        elif current is not None and mode == "nets":
            nets[current].append(line)
        elif current is not None and mode == "components":
            components[current] += line
        elif current is not None and mode == "pins":
            pins[current].append(line)
    return components, nets, pins


def wiring(entry):
    text = " ".join(entry)
    start = text.find("+ ROUTED")
    return re.sub(r"\s+", " ", text[start:]) if start >= 0 else ""


def placement(line):
    match = re.search(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    return match.groups() if match else None


def lane_nets(pins):
    names = set()
    for name, lines in pins.items():
        if LANE_PORT.match(name):
            match = re.search(r"\+ NET (\S+)", " ".join(lines))
            if match:
                names.add(match.group(1).replace("\\", ""))
    return names


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_layouts.py BASE_DEF ECO_DEF JOINED_LEAF OUT_LIST")
    base_path, eco_path, joined_leaf, out_path = sys.argv[1:]
    base_cells, base_nets, base_pins = sections(base_path)
    eco_cells, eco_nets, _ = sections(eco_path)
    if not base_cells or not eco_cells or not base_nets or not eco_nets:
        sys.exit("compare_layouts: a DEF has no COMPONENTS or NETS section")

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    moved = []
    resized = []
    for name in sorted(set(base_cells) & set(eco_cells)):
        before, after = placement(base_cells[name]), placement(eco_cells[name])
        if before is None or after is None:
            sys.exit(f"compare_layouts: no placement for {name}")
        if before[0] != after[0]:
            resized.append(name)
        if before[1:] != after[1:]:
            moved.append(name)

    new_nets = sorted(set(eco_nets) - set(base_nets))
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets)
                      if wiring(base_nets[name]) != wiring(eco_nets[name]))
    lanes = lane_nets(base_pins)
    protected = [name for name in rerouted if name != joined_leaf and
                 (name.startswith("clknet_") or name in lanes)]

    with open(out_path, "w") as out:
        for name in new_nets:
            out.write(f"new {name}\n")
        for name in rerouted:
            out.write(f"rerouted {name}\n")
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized")
    print(f"nets: {len(new_nets)} new, {len(rerouted)} existing with new wires, "
          f"{len(rerouted) + len(new_nets)} in all")
    print(f"clock and lane nets with new wires: {' '.join(protected) if protected else 'none'} "
          f"(the joined leaf {joined_leaf} {'included' if joined_leaf in rerouted else 'not changed'})")
    faults = added + removed + moved + resized + protected
    if faults:
        print(f"FAIL: {len(faults)} cells or protected nets changed")
        sys.exit(1)


main()

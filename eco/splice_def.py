#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the edited DEF.

The edited DEF holds every other net with its wires of release 1.2, the nets
moved aside included. The routing session wrote the changed nets and those moved
aside with their new wires. Vias that the router
generated are added to the VIAS section.
"""

import re
import sys


def fail(message):
    print(f"splice_def: {message}", file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            found[current] = [line]
            order.append(current)
        elif current is not None:
            found[current].append(line)
    return found, order


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: splice_def.py EDITED_DEF ROUTED_DEF CHANGED_NETS ASIDE_NETS OUTPUT_DEF")
    edited_path, routed_path, changed_path, aside_path, output_path = sys.argv[1:]
    edited = open(edited_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    aside = [line.strip() for line in open(aside_path) if line.strip()]

    # NETS
    start, end = section(edited, "NETS")
    edited_nets, order = entries(edited, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)
    for name in changed + aside:
        if name not in edited_nets:
            fail(f"net {name} is not in {edited_path}")
        if name not in routed_nets:
            fail(f"net {name} is not in {routed_path}")
        if not any("ROUTED" in line for line in routed_nets[name]):
            fail(f"net {name} has no wires in {routed_path}")
        if name in changed and any("ROUTED" in line for line in edited_nets[name]):
            fail(f"net {name} still has wires in {edited_path}")
        edited_nets[name] = routed_nets[name]
    nets = [line for name in order for line in edited_nets[name]]

    # VIAS
    via_start, via_end = section(edited, "VIAS")
    edited_vias, via_order = entries(edited, via_start, via_end)
    routed_via_start, routed_via_end = section(routed, "VIAS")
    routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
    added = [name for name in routed_via_order if name not in edited_vias]
    for name in via_order:
        if name in routed_vias and routed_vias[name] != edited_vias[name]:
            fail(f"via {name} differs between the two files")
    vias = [line for name in via_order for line in edited_vias[name]]
    vias += [line for name in added for line in routed_vias[name]]

    output = edited[:via_start]
    output.append(f"VIAS {len(via_order) + len(added)} ;\n")
    output += vias
    output += edited[via_end:start]
    output.append(f"NETS {len(order)} ;\n")
    output += nets
    output += edited[end:]
    with open(output_path, "w") as out:
        out.writelines(output)
    print(f"spliced {len(changed)} changed nets and {len(aside)} moved aside, {len(added)} vias added")


main()

#!/usr/bin/env python3
"""Rename cell instances in a copy of a flat netlist, for the proof of revision 2's netlist.

usage: rename_instances.py RENAMES NETLIST

RENAMES holds one 'OLD NEW' pair a line. Each OLD must name exactly one instance of NETLIST,
and no NEW may name one already; the netlist is rewritten in place. A name that is not a
plain identifier is written escaped, with its closing space.

The proof pairs registers by name, or by behaviour where names differ. The spare flop that
holds CTRL.EMIT_HOLD was not paired by behaviour, so the proof's copy gives it the name of
the register that it holds in the patched synthesis. A name changes no function.
"""
import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def written(name):
    return name if PLAIN.match(name) else "\\" + name + " "


def instance_line(name):
    # A cell instance: the cell name, the instance name (plain or escaped), then '('.
    return re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)" + re.escape(written(name).rstrip()) + r"(\s*\()", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_instances.py RENAMES NETLIST")
    renames_path, netlist_path = sys.argv[1:]
    pairs = []
    with open(renames_path) as renames:
        for number, line in enumerate(renames, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"RENAME FAIL: {renames_path}:{number}: not one 'OLD NEW' pair")
            pairs.append(words)
    if not pairs:
        sys.exit(f"RENAME FAIL: no pair in {renames_path}")
    with open(netlist_path) as netlist:
        text = netlist.read()
    for old, new in pairs:
        if instance_line(new).search(text):
            sys.exit(f"RENAME FAIL: an instance is already named {new}")
        text, count = instance_line(old).subn(lambda match: match.group(1) + written(new) + match.group(2), text)
        if count != 1:
            sys.exit(f"RENAME FAIL: {count} instances named {old}, not one")
        print(f"renamed {old} to {new}")
    with open(netlist_path, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()

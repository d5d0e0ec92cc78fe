#!/usr/bin/env python3
"""Hold the fan-in cones of the registers that the sign-off proof left undecided to release 1.2.

Each listed register's next-state cone, from its D pin back to registers, macros and ports, must
have the same cells, types and connections in the revision 2 netlist as in release 1.2's, whose
sign-off proved those registers equal to their synthesis. A register that the proof found to
differ, a name that matches no flop, or a points file with nothing to check fails.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_netlist(path):
    cells = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.replace("\\", "").strip()
        pins = {pin: net.strip().replace("\\", "") for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)
    return cells, driver


def cone(cells, driver, flop):
    """The combinational cells behind the flop's D pin, with their connections, and the
    boundary drivers where the cone stops."""
    seen = {}
    boundary = set()
    stack = [cells[flop][1]["D"]]
    while stack:
        net = stack.pop()
        if net not in driver:
            boundary.add(("port", net))
            continue
        name, pin = driver[net]
        cell, pins = cells[name]
        if SEQUENTIAL.match(cell):
            boundary.add((name, pin, net))
            continue
        if name in seen:
            continue
        seen[name] = (cell, tuple(sorted(pins.items())))
        stack.extend(net for pin_name, net in pins.items() if pin_name not in OUTPUTS and net)
    return seen, boundary


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cone_check.py RELEASE_NETLIST REVISION_NETLIST POINTS")
    base_path, eco_path, points_path = sys.argv[1:]
    registers = []
    for line in open(points_path):
        words = line.split()
        if len(words) >= 3 and words[0] == "undecided" and words[1] == "registers":
            registers.append(words[2])
        elif words and words[0] in ("differs", "undecided"):
            print(f"CONE CHECK FAIL: the proof left {' '.join(words[:3])}, which this check does not cover")
            sys.exit(1)
    if not registers:
        print(f"CONE CHECK FAIL: no undecided register in {points_path}")
        sys.exit(1)
    base_cells, base_driver = read_netlist(base_path)
    eco_cells, eco_driver = read_netlist(eco_path)
    faults = 0
    sizes = []
    for register in registers:
        flops = [name for name in eco_cells if name.startswith(register + "$") and SEQUENTIAL.match(eco_cells[name][0])]
        if len(flops) != 1 or flops[0] not in base_cells:
            print(f"CONE CHECK FAIL: {register} matches {len(flops)} flops")
            faults += 1
            continue
        base = cone(base_cells, base_driver, flops[0])
        eco = cone(eco_cells, eco_driver, flops[0])
        if base != eco:
            changed = sorted(set(base[0].items()) ^ set(eco[0].items()))
            print(f"CONE CHECK FAIL: the cone of {register} differs: {changed[:3]}")
            faults += 1
            continue
        sizes.append(len(eco[0]))
    if faults:
        sys.exit(1)
    print(f"CONE CHECK PASS: {len(registers)} registers, cones of {min(sizes)} to {max(sizes)} cells, "
          f"equal in both netlists")


main()

#!/usr/bin/env python3

import re
import sys

CHAIN_COUNT = 32
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
KEPT_CELL = re.compile(r"^DFFASRHQNx1_ASAP7_75t_\w+$")
SPARE_FLOP = re.compile(r"^spare_[a-z0-9]+_\d+_dff_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)


def plain_name(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for cell, name in INSTANCE.findall(netlist.read()):
            cells[plain_name(name)] = cell
    return cells


def read_report(path):
    chains = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"length": int(words[3]), "invert": int(words[5]),
                               "elements": []})
            elif words[0] in ("flop", "lockup") and chains:
                chains[-1]["elements"].append((words[0], plain_name(words[1]), words[2]))
    return chains


def lockup_faults(elements):
    """Where a chain passes to another tree on the same edge, a lockup latch must stand between
    the two flops, DLLx1 behind a rising flop and DHLx1 behind a falling one. Where the edges
    differ, no latch may stand, since one would open on the launching edge and borrow.
    """
    faults = []
    previous = None
    latch = None
    for kind, name, field in elements:
        if kind == "lockup":
            if previous is None:
                faults.append(f"lockup {name} ahead of the first flop")
            latch = (name, field)
            continue
        if previous is not None:
            previous_name, previous_group = previous
            tree_before, edge_before = previous_group.split(":")
            tree, edge = field.split(":")
            if edge != edge_before and latch:
                faults.append(f"lockup {latch[0]} between the edges of {previous_name} and {name}")
            if edge == edge_before and tree != tree_before and not latch:
                faults.append(f"no lockup from {tree_before} to {tree} at {name}")
            expected = "DLLx1" if edge_before == "rise" else "DHLx1"
            if latch and latch[1] != expected:
                faults.append(f"lockup {latch[0]} is {latch[1]} behind a {edge_before} flop, not {expected}")
        previous = (name, field)
        latch = None
    if latch:
        faults.append(f"lockup {latch[0]} after the last flop")
    return faults


def shift_delay(flops):
    """Cycles from applying scan_in after a rising edge to strobing scan_out before one.

    Each flop takes the bit at its first active edge after its predecessor did,
    counted in half cycles: rising edges are even, falling edges odd.
    """
    time = 0
    for edge in flops:
        time += 1 if (time % 2 == 0) == (edge == "fall") else 2
    return time // 2 + 1


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: chain_table.py NETLIST CHAIN_REPORT TABLE")
    netlist_path, report_path, table_path = sys.argv[1:]
    cells = read_netlist(netlist_path)
    chains = read_report(report_path)
    faults = []

    # FULL SCAN
    scan_flops = {name for name, cell in cells.items() if SCAN_CELL.match(cell)}
    lockups = set()
    kept = []
    spares = []
    for name, cell in sorted(cells.items()):
        if not PLAIN_SEQUENTIAL.match(cell):
            continue
        if KEPT_CELL.match(cell):
            kept.append(name)
        elif SPARE_FLOP.match(name) and cell.startswith("DFFHQN"):
            spares.append(name)
        elif not cell.startswith(("DLL", "DHL")):
            faults.append(f"{name} ({cell}) is not a scan flop")
        else:
            lockups.add(name)

    # CHAINS
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains in the report, {CHAIN_COUNT} expected")
    seen = {}
    delays = []
    for index, chain in enumerate(chains):
        flops = [element for element in chain["elements"] if element[0] == "flop"]
        if len(flops) != chain["length"]:
            faults.append(f"chain {index}: {len(flops)} flops listed, length {chain['length']}")
        for kind, name, group in chain["elements"]:
            if kind == "flop":
                if name not in scan_flops:
                    faults.append(f"chain {index}: {name} is no scan flop of the netlist")
                if name in seen:
                    faults.append(f"chain {index}: {name} is also in chain {seen[name]}")
                seen[name] = index
            elif name not in lockups:
                faults.append(f"chain {index}: lockup {name} is not in the netlist")
        groups = [group for _, _, group in flops]
        faults.extend(f"chain {index}: {fault}" for fault in lockup_faults(chain["elements"]))
        if chain["invert"] != len(flops) % 2:
            faults.append(f"chain {index}: inversion {chain['invert']} for {len(flops)} flops")
        delays.append(shift_delay([group.split(":")[1] for group in groups]))
    missing = scan_flops - set(seen)
    for name in sorted(missing)[:20]:
        faults.append(f"{name} is on no chain")
    lengths = [chain["length"] for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    print(f"scan flops {len(scan_flops)}, on chains {len(seen)}, lockups {len(lockups)}, "
          f"kept {len(kept)}, spare flops off the chains {len(spares)}")
    if lengths:
        print(f"chains {len(chains)}, lengths {min(lengths)} to {max(lengths)}")
    for name in kept:
        print(f"  kept {name} ({cells[name]})")
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        sys.exit(1)

    # TABLE
    # One line a chain: delay in cycles and inversion, both hex, for $readmemh
    with open(table_path, "w") as table:
        for chain, delay in zip(chains, delays):
            table.write(f"{delay:x} {chain['invert']:x}\n")


if __name__ == "__main__":
    main()

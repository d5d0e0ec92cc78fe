#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.block import BlockModel, Rules  # noqa: E402
from model.cell import GRANT, KIND_NAMES, REQUEST, Cell  # noqa: E402
from model.entry import NUM_PROFILES, Profile  # noqa: E402

RESET_EDGES = 4            # the core reset leaves the logic at the fourth rising edge after the pin
ITEM_GOOD = 1
ITEM_CRC = 2
ITEM_RANGE = 5
KIND_CODES = {0b01: REQUEST, 0b10: GRANT}
REG_CTRL = 0x004
REG_PROFILE = 0x100
PROFILE_RESET = 0x00FF1000
EMIT_HOLD = 1 << 12

# The port writes its FIFO at the rising edge that ends the forwarded cycle. Two synchronizer
# stages later the merge stage reads the cell, and it is at S0 in the next cycle.
CROSSING = 3
TX_PHASE = 1               # core time parity of the cycles in which a TX port takes a cell


class TraceError(Exception):
    pass


def read_trace(path):
    trace = {"release": None, "rx": [], "tx": {0: [], 1: []}, "writes": [], "cfg_resets": [], "verdict": None}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["BENCH"] and len(words) == 2:
                trace["verdict"] = words[1]
            if words[:1] != ["TRACE"]:
                continue
            try:
                kind, fields = words[1], words[2:]
                if kind == "release" and len(fields) == 1:
                    if trace["release"] is not None:
                        raise TraceError("a second core reset; the model starts clean only once")
                    trace["release"] = int(fields[0])
                elif kind == "rx" and len(fields) == 4:
                    trace["rx"].append((int(fields[1]), int(fields[0]), int(fields[2]), int(fields[3], 16)))
                elif kind == "tx" and len(fields) == 3:
                    trace["tx"][int(fields[0])].append((int(fields[1]), int(fields[2], 16)))
                elif kind == "cfg_reset" and len(fields) == 1:
                    trace["cfg_resets"].append(int(fields[0]))
                elif kind == "write" and len(fields) == 4:
                    trace["writes"].append((int(fields[0]), int(fields[1], 16), int(fields[2], 16),
                                            int(fields[3], 16)))
                else:
                    raise TraceError(f"cannot read '{line.strip()}'")
            except (ValueError, KeyError, IndexError):
                raise TraceError(f"line {line_number}: cannot read '{line.strip()}'") from None
    if trace["release"] is None:
        raise TraceError("no core reset release in the trace")
    if not trace["rx"]:
        raise TraceError("no RX cell in the trace")
    return trace


def core_time(trace, cycle):
    return cycle - trace["release"] - RESET_EDGES


def reset_values():
    return {REG_CTRL: 0, **{REG_PROFILE + 4 * index: PROFILE_RESET for index in range(NUM_PROFILES)}}


def build_model(trace, crossing, tx_phase, rules=None, hold_shift=0):
    rules = rules or Rules()
    rules.tx_phase = tx_phase
    model = BlockModel(rules=rules)
    registers = reset_values()

    # A cfg reset reaches the registers at the cycle that the trace gives, like a write
    events = [(cycle, 1, address, data, strobe) for cycle, address, data, strobe in trace["writes"]]
    events += [(cycle, 0, None, None, None) for cycle in trace["cfg_resets"]]
    for cycle, is_write, address, data, strobe in sorted(events, key=lambda event: (event[0], event[1])):
        if not is_write:
            registers = reset_values()
            model.reset_registers(core_time(trace, cycle), core_time(trace, cycle) + hold_shift)
            continue
        address &= ~0x3
        if address not in registers:
            continue
        mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        hold_before = registers[REG_CTRL] & EMIT_HOLD
        registers[address] = (registers[address] & ~mask) | (data & mask)
        if address == REG_CTRL:
            model.change_source(core_time(trace, cycle), registers[address] & 0xFFF)
            if registers[address] & EMIT_HOLD != hold_before:
                model.change_hold(core_time(trace, cycle) + hold_shift, registers[address] & EMIT_HOLD)
        else:
            model.change_profile(core_time(trace, cycle), (address - REG_PROFILE) // 4,
                                 Profile.from_register(registers[address]))
    for cycle, port, item, word in sorted(trace["rx"], key=lambda cell: (cell[0], cell[1])):
        arrival = core_time(trace, cycle) + crossing
        kind = KIND_CODES.get((word >> 62) & 0x3)
        count = (word >> 30) & 0xFF
        dest = (word >> 50) & 0xFFF
        if item == ITEM_CRC:
            model.add_dropped(arrival, port, f"RX{port}_CRC_ERR")
        elif kind is None or count == 0:
            model.add_dropped(arrival, port, "MALFORMED")
        elif item in (ITEM_GOOD, ITEM_RANGE):
            model.add_cell(arrival, port, kind, dest, count)
        else:
            raise TraceError(f"rx item type {item} at cycle {cycle}")
    model.drain()
    return model


def first_difference(expected, observed):
    for index, (want, seen) in enumerate(zip(expected, observed)):
        if want != seen:
            return index
    if len(expected) != len(observed):
        return min(len(expected), len(observed))
    return None


def compare(trace, model):
    # Per TX port, the cells in the order they crossed the pins, and each one's delay from the
    # model's TX take to the pins
    result = {}
    for port in (0, 1):
        sent = [(cycle, cell.word) for cycle, sent_port, cell in model.sent if sent_port == port]
        expected = [word for _, word in sent]
        observed = [word for _, word in trace["tx"][port]]
        delays = {core_time(trace, seen) - cycle for (cycle, _), (seen, _) in zip(sent, trace["tx"][port])}
        result[port] = (expected, observed, first_difference(expected, observed), delays)
    return result


def describe(word):
    try:
        cell = Cell.decode(word)
    except ValueError as error:
        return f"0x{word:016x} ({error})"
    return f"0x{word:016x} ({KIND_NAMES[cell.kind]} dest {cell.dest} count {cell.count})"


def queue_order(words):
    queues = defaultdict(list)
    for word in words:
        queues[(word >> 62) & 0x3].append(word)
    return queues


def check_run(path, rules, report, hold_shift=0):
    trace = read_trace(path)
    if trace["verdict"] != "PASS":
        raise TraceError(f"the bench run did not pass ({trace['verdict']})")
    model = build_model(trace, CROSSING, TX_PHASE, rules, hold_shift)
    result = compare(trace, model)
    passed = True
    delays = set()
    for port in (0, 1):
        expected, observed, index, port_delays = result[port]
        delays |= port_delays
        if index is None:
            report(f"  TX{port}: {len(observed)} cells match in order")
            continue
        passed = False
        queues_expected, queues_observed = queue_order(expected), queue_order(observed)
        queues_same = all(queues_expected[code] == queues_observed[code] for code in (0b01, 0b10))
        report(f"  TX{port}: cell {index} differs ({len(expected)} expected, {len(observed)} seen), "
               f"order within each queue {'the same' if queues_same else 'different'}")
        for offset in range(max(0, index - 2), min(index + 3, max(len(expected), len(observed)))):
            want = describe(expected[offset]) if offset < len(expected) else "none"
            seen = describe(observed[offset]) if offset < len(observed) else "none"
            report(f"    {offset:6d} model {want}")
            report(f"    {'':6s} bench {seen}")
    report(f"  TX take to pins: {', '.join(str(delay) for delay in sorted(delays))} cycles; "
           f"model ended at core cycle {model.cycle}")
    return passed, sum(len(result[port][1]) for port in (0, 1)), delays


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the TX cells of bench runs with the reference model.")
    parser.add_argument("logs", nargs="+", help="bench logs written with +trace")
    parser.add_argument("--scan-every-cycle", action="store_true",
                        help="run the model with each bank's candidate searched anew every cycle")
    parser.add_argument("--no-fused-set", action="store_true",
                        help="run the model without the flag set of a fused arrival at S0")
    parser.add_argument("--hold-shift", type=int, default=0, metavar="CYCLES",
                        help="let every change of EMIT_HOLD reach the model this many core cycles late")
    arguments = parser.parse_args(argv)

    passed = True
    total = 0
    delays = set()
    for path in arguments.logs:
        print(path)
        rules = Rules(kept_candidate=not arguments.scan_every_cycle,
                      fused_arrival_sets_flag=not arguments.no_fused_set)
        try:
            ok, cells, run_delays = check_run(path, rules, print, arguments.hold_shift)
        except (OSError, TraceError, ValueError, AssertionError, RuntimeError) as error:
            print(f"  error: {error}")
            ok, cells, run_delays = False, 0, set()
        passed = passed and ok
        total += cells
        delays |= run_delays

    # Every cell of every run leaves the same number of cycles after the model's TX take
    if len(delays) > 1:
        print(f"TX take to pins varies: {sorted(delays)} cycles")
        passed = False
    print(f"COMPARE {'PASS' if passed else 'FAIL'} {total} cells in {len(arguments.logs)} runs")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

NUM_BANKS = 16
NUM_QUEUES = 4
RUN_SECONDS = 300                    # one bench run; the watchdog ends a hung run long before

# GATE FORMS
# An exact gate opens for its port's enable alone, so an edge without an enable is a fault.
# A superset gate, such as the bank read fallback arrival_onehot | candidate_valid |
# (refresh_onehot & refresh_due), may open more often, and only a missed edge fails it.
FORMS = {}
for bank in range(NUM_BANKS):
    FORMS[f"bank{bank}.rclk"] = "exact"
    FORMS[f"bank{bank}.wclk"] = "exact"
for queue in range(NUM_QUEUES):
    FORMS[f"queue{queue}.rclk"] = "exact"
    FORMS[f"queue{queue}.wclk"] = "exact"

# Output pins of the kit's cells, as their Liberty views give them, and of the macros.
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rdata_out"}
MACROS = {"fakeregfile_128x64", "fakeregfile_64x64"}
CLOCK_PINS = {"rclk": "read", "wclk": "write"}

EDGE_LINE = re.compile(r"EDGES (read|write) cycles=(\d+) accesses=(\d+) edges=(\d+) missed=(\d+) "
                       r"extra=(\d+) unknown=(\d+) at (.+)")
BANK_NAME = re.compile(r"banks\W*(\d+)\W")
QUEUE_NAME = re.compile(r"queues\W*(\d+)\W")


class Verdict:
    def __init__(self):
        self.bench_failures = []
        self.check_failures = []
        self.unjudged = []
        self.notes = []

    def status(self):
        if self.check_failures:
            return 1
        if self.bench_failures or self.unjudged:
            return 2
        return 0


def pin_label(name, port):
    clock = "rclk" if port == "read" else "wclk"
    bank = BANK_NAME.search(name + ".")
    queue = QUEUE_NAME.search(name + ".")
    if bank and not queue:
        return f"bank{int(bank.group(1))}.{clock}"
    if queue and not bank:
        return f"queue{int(queue.group(1))}.{clock}"
    return None


# RUN LIST
def bench_runs(design_path):
    design = json.loads(Path(design_path).read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name, plusargs.split()))
    period = design["clocks"][0]["period_ns"]
    return runs, period


def workload_run(runs):
    for name, _ in runs:
        if "workload" in name:
            return name
    return runs[0][0]


def run_bench(bench, runs, period, log_dir, verdict):
    log_dir.mkdir(parents=True, exist_ok=True)
    for name, plusargs in runs:
        command = [str(bench)] + plusargs + [f"+period_ns={period}"]
        log_path = log_dir / f"{name}.log"
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
            except OSError as error:
                status = f"not started ({error.strerror})"
        if status != 0:
            verdict.bench_failures.append(f"{name}: the bench exited with {status}")
        print(f"ran {name}: exit {status}")


# LOG READING
def read_log(name, log_path, verdict):
    if not log_path.is_file():
        verdict.unjudged.append(f"{name}: no log at {log_path}")
        return None
    bench_lines = []
    pins = {}
    for line_number, line in enumerate(log_path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("EDGES"):
            if line.strip() and not line.startswith("- "):
                bench_lines.append(line.strip())
            continue
        match = EDGE_LINE.fullmatch(line.rstrip())
        if not match:
            verdict.unjudged.append(f"{name} line {line_number}: cannot read '{line.rstrip()}'")
            continue
        port = match.group(1)
        cycles, accesses, edges, missed, extra, unknown = (int(match.group(index)) for index in range(2, 8))
        instance = match.group(8)
        label = pin_label(instance, port)
        if label is None or label not in FORMS:
            verdict.unjudged.append(f"{name} line {line_number}: no pin of the form table at {instance} {port}")
            continue
        if label in pins:
            verdict.unjudged.append(f"{name}: {label} reported twice")
            continue
        consistent = (accesses + unknown <= cycles and missed <= accesses
                      and extra <= cycles - accesses - unknown and edges >= accesses - missed + extra)
        if not consistent:
            verdict.unjudged.append(f"{name} line {line_number}: counts do not add up in '{line.rstrip()}'")
            continue
        pins[label] = {"instance": instance, "cycles": cycles, "accesses": accesses, "edges": edges,
                       "missed": missed, "extra": extra, "unknown": unknown}

    if bench_lines[-1:] != ["BENCH PASS"] or "BENCH FAIL" in bench_lines \
            or any(line.startswith(("%Error", "%Fatal")) for line in bench_lines):
        last = bench_lines[-1] if bench_lines else "nothing"
        verdict.bench_failures.append(f"{name}: the run did not end in BENCH PASS (last bench line: {last})")
    if len(pins) < len(FORMS):
        missing = sorted(set(FORMS) - set(pins))
        verdict.unjudged.append(f"{name}: {len(pins)} of {len(FORMS)} pin lines, missing {' '.join(missing)}")
    return pins


# EDGE RULES
def judge_runs(results, verdict):
    for name, pins in results.items():
        for label, counts in sorted(pins.items()):
            where = f"{label} ({counts['instance']})"
            if counts["missed"]:
                verdict.check_failures.append(
                    f"{where}: enabled access without an edge in {counts['missed']} of {counts['accesses']} "
                    f"enabled cycles, run {name}")
            if counts["extra"]:
                text = f"{where}: edge without an enable in {counts['extra']} cycles, run {name}"
                if FORMS[label] == "exact":
                    verdict.check_failures.append(text)
                else:
                    verdict.notes.append(text + f" (allowed for a {FORMS[label]} gate)")
            if counts["unknown"]:
                verdict.notes.append(f"{where}: {counts['unknown']} cycles with an unknown enable, run {name}")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances = []
    aliases = {}
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "assign":
            end = tokens.index(";", index)
            statement = tokens[index + 1:end]
            if "=" in statement:
                split = statement.index("=")
                left, right = "".join(statement[:split]), "".join(statement[split + 1:])
                aliases[left] = right
            index = end + 1
            continue
        if token in ("module", "input", "output", "inout", "wire", "reg", "endmodule", ";"):
            index = tokens.index(";", index) + 1 if token not in ("endmodule", ";") else index + 1
            continue
        # CELL NAME ( .PIN(NET), ... ) ;
        if index + 2 < count and tokens[index + 2] == "(" and tokens[index + 3:index + 4] == ["."]:
            cell, name = token, tokens[index + 1]
            pins = {}
            position = index + 3
            while tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                position = position + 2
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                pins[pin] = tokens[start:position]
                position += 1
                if tokens[position] == ",":
                    position += 1
            instances.append((cell, name.lstrip("\\"), pins))
            index = tokens.index(";", position) + 1
            continue
        index += 1
    return instances, aliases


def net_bits(connection):
    bits = []
    word = []
    for token in connection:
        if token in ("{", "}", ","):
            if word:
                bits.append("".join(word))
            word = []
        else:
            word.append(token)
    if word:
        bits.append("".join(word))
    return bits


def check_netlist(path, verdict):
    if not Path(path).is_file():
        verdict.unjudged.append(f"netlist: no file at {path}")
        return {}
    instances, aliases = read_netlist(path)
    drivers = {}
    for cell, name, pins in instances:
        for pin, connection in pins.items():
            if pin in OUTPUT_PINS:
                bits = net_bits(connection)
                if len(bits) == 1:
                    drivers[bits[0]] = (cell, name, pins)

    # WALK BACK TO THE GATES
    # Buffers and any other cells on the clock net are passed through up to a gate or a port.
    def gates_behind(start):
        found = set()
        seen = set()
        pending = [start]
        while pending:
            net = pending.pop()
            while net in aliases and net not in drivers:
                net = aliases[net]
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            cell, name, pins = drivers[net]
            if cell.startswith("ICG"):
                found.add(name)
                continue
            for pin, connection in pins.items():
                if pin not in OUTPUT_PINS:
                    pending.extend(net_bits(connection))
        return sorted(found)

    gates = {}
    for cell, name, pins in instances:
        if cell not in MACROS:
            continue
        for pin, port in CLOCK_PINS.items():
            label = pin_label(name, port)
            bits = net_bits(pins.get(pin, []))
            if label is None or label not in FORMS or len(bits) != 1:
                verdict.unjudged.append(f"netlist: cannot place {name} pin {pin}")
                continue
            gates[label] = gates_behind(bits[0])
    if len(gates) != len(FORMS):
        missing = sorted(set(FORMS) - set(gates))
        verdict.unjudged.append(f"netlist: {len(gates)} of {len(FORMS)} macro clock pins found, "
                                f"missing {' '.join(missing)}")
    for label, found in sorted(gates.items()):
        if len(found) != 1:
            verdict.check_failures.append(f"netlist: {label} is driven by {len(found)} clock-gate cells, "
                                          f"not exactly one ({' '.join(found) or 'none'})")

    # OPEN IN SHIFT
    # Each gate's test enable must be the scan_en port itself, which holds the gate open in
    # shift. The synthesized netlist connects it directly, before any buffer is added.
    by_name = {name: pins for cell, name, pins in instances}
    for label, found in sorted(gates.items()):
        for name in found:
            bits = net_bits(by_name[name].get("SE", []))
            net = bits[0] if len(bits) == 1 else ""
            while net in aliases:
                net = aliases[net]
            if net != "scan_en":
                verdict.check_failures.append(f"netlist: {label} gate {name} takes its test enable from "
                                              f"'{net or 'nothing'}', not scan_en, so it may close in shift")
    return gates


# TABLE
def pin_order(label):
    kind, index, clock = re.fullmatch(r"([a-z]+)(\d+)\.(\w+)", label).groups()
    return (kind != "bank", clock, int(index))


def write_table(results, workload, gates, table_path):
    lines = []
    header = (f"{'pin':<12} {'form':<8} {'cycles':>7} {'accesses':>8} {'edges':>7} {'active':>7}   "
              f"{'all runs:':<9} {'accesses':>9} {'edges':>9} {'missed':>6} {'extra':>6}")
    if gates:
        header += f"  {'gates':>5}"
    lines.append(f"workload run: {workload}; active = edges / cycles in that run")
    lines.append(header)
    loads = results.get(workload, {})
    totals = {}
    for label in sorted(FORMS, key=pin_order):
        total = {key: sum(pins[label][key] for pins in results.values() if label in pins)
                 for key in ("accesses", "edges", "missed", "extra")}
        totals[label] = total
        counts = loads.get(label)
        if counts and counts["cycles"]:
            active = f"{counts['edges'] / counts['cycles']:.4f}"
            row = f"{label:<12} {FORMS[label]:<8} {counts['cycles']:>7} {counts['accesses']:>8} " \
                  f"{counts['edges']:>7} {active:>7}   "
        else:
            row = f"{label:<12} {FORMS[label]:<8} {'-':>7} {'-':>8} {'-':>7} {'-':>7}   "
        row += f"{'':<9} {total['accesses']:>9} {total['edges']:>9} {total['missed']:>6} {total['extra']:>6}"
        if gates:
            row += f"  {len(gates.get(label, [])):>5}"
        lines.append(row)

    # Group summary under the workload
    lines.append("")
    lines.append(f"{'group':<12} {'pins':>4} {'mean':>7} {'min':>7} {'max':>7}   active pins per cycle")
    active_pins = 0.0
    for kind in ("bank", "queue"):
        for clock, port in (("rclk", "read"), ("wclk", "write")):
            fractions = [loads[label]["edges"] / loads[label]["cycles"] for label in loads
                         if label.startswith(kind) and label.endswith(clock) and loads[label]["cycles"]]
            if not fractions:
                continue
            active_pins += sum(fractions)
            lines.append(f"{kind + ' ' + port:<12} {len(fractions):>4} {sum(fractions) / len(fractions):>7.4f} "
                         f"{min(fractions):>7.4f} {max(fractions):>7.4f}   {sum(fractions):.3f}")
    lines.append(f"{'all':<12} {len(loads):>4} {'':>7} {'':>7} {'':>7}   {active_pins:.3f}")
    Path(table_path).parent.mkdir(parents=True, exist_ok=True)
    Path(table_path).write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock edges at the register file clock pins")
    parser.add_argument("--design", default="design.json", help="run list: bench.plusargs")
    parser.add_argument("--bench", help="bench executable to run; without it the logs are read")
    parser.add_argument("--logs", help="folder of the runs' logs, one NAME.log per run")
    parser.add_argument("--table", help="table file to write")
    parser.add_argument("--netlist", help="synthesized netlist whose macro clock pins are traced")
    parser.add_argument("--form", action="append", default=[], metavar="PIN=FORM",
                        help="override the form of one pin (exact or superset)")
    arguments = parser.parse_args()

    verdict = Verdict()
    for override in arguments.form:
        label, _, form = override.partition("=")
        if label not in FORMS or form not in ("exact", "superset"):
            sys.exit(f"cannot use --form {override}")
        FORMS[label] = form

    if not arguments.logs and not arguments.netlist:
        parser.error("give --logs, --netlist or both")
    if arguments.bench and not arguments.logs:
        parser.error("--bench needs --logs for the runs' logs")

    runs, period = bench_runs(arguments.design)
    results = {}
    if arguments.logs:
        log_dir = Path(arguments.logs)
        if arguments.bench:
            run_bench(arguments.bench, runs, period, log_dir, verdict)
        for name, _ in runs:
            pins = read_log(name, log_dir / f"{name}.log", verdict)
            if pins:
                results[name] = pins
        judge_runs(results, verdict)

    gates = check_netlist(arguments.netlist, verdict) if arguments.netlist else {}

    workload = workload_run(runs)
    if arguments.table and results:
        lines = write_table(results, workload, gates, arguments.table)
        print("\n".join(lines[lines.index("") + 1:]))
        print(f"table: {arguments.table}")
    if gates:
        counts = sorted({len(found) for found in gates.values()})
        print(f"netlist: {len(gates)} macro clock pins, clock-gate cells per pin: "
              f"{' '.join(str(count) for count in counts)}")

    for note in verdict.notes:
        print(f"NOTE {note}")
    for failure in verdict.bench_failures:
        print(f"BENCH FAILED {failure}")
    for failure in verdict.unjudged:
        print(f"CANNOT JUDGE {failure}")
    for failure in verdict.check_failures:
        print(f"CHECK FAILED {failure}")
    status = verdict.status()
    print({0: "EDGE CHECK PASS", 1: "EDGE CHECK FAIL", 2: "EDGE CHECK FAIL: cannot judge"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main())

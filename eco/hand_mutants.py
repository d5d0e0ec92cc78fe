#!/usr/bin/env python3
"""Mutants of revision 2's new logic, run by hand on the patched bench.

Each mutant is a copy of the patched RTL with a few exact text edits. The
script builds the bench of each copy (make eco-bench-verilate with the copy's RTL
folder and a bench folder of its own), runs the bench runs named in RUNS on it,
and writes one row a mutant: the first ERROR line and the runs that end in
BENCH FAIL. The unchanged copy ('none') runs first and must pass every run.

Exit status: 0 when every mutant fails at least one run, 1 when a mutant
survives every run, 2 when the check can't decide (an edit whose text is not
found exactly once, a build that fails, a run that ends without a verdict or
times out, or the unchanged copy failing a run).

--with-noop adds a mutant whose edit changes no behaviour. It must survive,
so that the check fails: make eco-hand-mutants-bad requires exit 1.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

# Runs of the patched bench, the hold-related ones first. The wrap run is left
# out: it takes about 150 s a mutant and exercises no path of the new logic.
RUNS = ["hold", "registers", "reset_cfg", "reset_core", "distance", "errors",
        "hot_queue", "latency", "one_bank", "one_dest", "reset_rx0",
        "reset_rx1", "workload"]

REGS = "cdu_axi_regs.v"
PACER = "cdu_pacer.v"

# name: (description, [(file, old text, new text), ...])
MUTANTS = {
    "none": ("unchanged copy", []),
    "reset_lost": ("bit not reset by the cfg reset", [
        (REGS, "source_id <= 12'h000;\n      emission_hold <= 1'b0;\n",
         "source_id <= 12'h000;\n")]),
    "byte_lane0": ("bit written on byte lane 0", [
        (REGS, "source_id[11:8] <= wdata[11:8];\n        emission_hold <= wdata[12];\n",
         "source_id[11:8] <= wdata[11:8];\n"),
        (REGS, "source_id[7:0] <= wdata[7:0];\n",
         "begin source_id[7:0] <= wdata[7:0]; emission_hold <= wdata[12]; end\n")]),
    "wrong_bit": ("bit taken from wdata[11]", [
        (REGS, "emission_hold <= wdata[12];", "emission_hold <= wdata[11];")]),
    "readback_lost": ("read-back of bit 12 lost", [
        (REGS, "{19'd0, emission_hold, source_id}", "{20'd0, source_id}")]),
    "old_id": ("ID left at revision 1's value", [
        (REGS, "32'h43445502", "32'h43445501")]),
    "cfg_late": ("hold one cfg_clk cycle late (cfg-side register)", [
        (REGS, "assign emit_hold = emission_hold;",
         "reg emission_hold_late;\n  always @(posedge cfg_clk) emission_hold_late <= emission_hold;\n"
         "  assign emit_hold = emission_hold_late;")]),
    "not_applied": ("hold not applied to the pacer", [
        (PACER, "flight_valid[0] & ~emit_hold &", "flight_valid[0] &")]),
    "inverted": ("hold inverted at the pacer", [
        (PACER, "flight_valid[0] & ~emit_hold &", "flight_valid[0] & emit_hold &")]),
    "port0_only": ("hold on TX0's slots only", [
        (PACER, "flight_valid[0] & ~emit_hold &", "flight_valid[0] & ~(emit_hold & ~slot_port) &")]),
    "core_late": ("hold one core cycle late (core-side register)", [
        (PACER, "flight_valid[0] & ~emit_hold &", "flight_valid[0] & ~emit_hold_late &"),
        (PACER, "  // SLOT RESERVATION AT S1\n  // While",
         "  reg emit_hold_late;\n  always @(posedge clk) emit_hold_late <= emit_hold;\n"
         "  // SLOT RESERVATION AT S1\n  // While")]),
}

NOOP = ("noop", ("hold written with brackets (no change in behaviour)", [
    (PACER, "flight_valid[0] & ~emit_hold &", "flight_valid[0] & ~(emit_hold) &")]))

RUN_TIMEOUT = 600
BUILD_TIMEOUT = 1800


class Undecided(Exception):
    pass


def make_copy(src, out, name, edits):
    folder = os.path.join(out, name)
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(src, "rtl"), rtl)
    for file, old, new in edits:
        path = os.path.join(rtl, file)
        with open(path) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            raise Undecided(f"{name}: the text to edit occurs {count} times in {file}: {old!r}")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    return folder


def build(folder, name, threads):
    bench = os.path.join(folder, "bench")
    command = ["make", "--no-print-directory", "eco-bench-verilate",
               f"ECO_BENCH_DIR={bench}", f"ECO_BENCH_RTL={os.path.join(folder, 'rtl')}",
               f"ECO_BENCH_THREADS={threads}"]
    with open(os.path.join(folder, "make.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Undecided(f"{name}: the bench build timed out")
    binary = os.path.join(bench, "cdu_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Undecided(f"{name}: the bench build failed (see {folder}/make.log)")
    return os.path.abspath(binary)


def run(binary, src, folder, name, test):
    log_path = os.path.join(folder, f"{test}.log")
    with open(log_path, "w") as log:
        try:
            subprocess.run([binary, "+period_ns=0.941176", f"+test={test}"], cwd=src,
                           stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Undecided(f"{name}: run {test} timed out")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if re.fullmatch(r"BENCH (PASS|FAIL)", line)]
    if len(verdicts) != 1:
        raise Undecided(f"{name}: run {test} ended with {len(verdicts)} verdict lines")
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    return verdicts[0] == "BENCH FAIL", first_error


def mutant(src, out, name, edits, threads):
    folder = make_copy(src, out, name, edits)
    binary = build(folder, name, threads)
    failed = []
    first = ""
    for test in RUNS:
        fails, error = run(binary, src, folder, name, test)
        if fails:
            failed.append(test)
            if not first:
                first = f"{test}: {error or 'BENCH FAIL without an ERROR line'}"
    return name, failed, first


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--src", required=True, help="the patched copy (build/eco/src)")
    parser.add_argument("--out", required=True, help="folder for the mutants' copies, benches and logs")
    parser.add_argument("--jobs", type=int, default=2, help="mutants built side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each bench build")
    parser.add_argument("--with-noop", action="store_true", help="add a mutant that changes no behaviour")
    parser.add_argument("--only", nargs="*", help="run these mutants only (with the unchanged copy)")
    args = parser.parse_args()

    mutants = dict(MUTANTS)
    if args.with_noop:
        mutants[NOOP[0]] = NOOP[1]
    if args.only:
        unknown = [name for name in args.only if name not in mutants]
        if unknown:
            print(f"HAND MUTANTS UNDECIDED: unknown mutants {unknown}")
            return 2
        mutants = {name: mutants[name] for name in mutants if name == "none" or name in args.only}
    os.makedirs(args.out, exist_ok=True)

    results = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(mutant, args.src, args.out, name, edits, args.threads)
                       for name, (_, edits) in mutants.items()]
            for future in concurrent.futures.as_completed(futures):
                name, failed, first = future.result()
                results[name] = (failed, first)
    except Undecided as problem:
        print(f"HAND MUTANTS UNDECIDED: {problem}")
        return 2

    if results["none"][0]:
        print(f"HAND MUTANTS UNDECIDED: the unchanged copy fails {', '.join(results['none'][0])}")
        return 2

    table = [f"{'mutant':<14} {'runs that fail':<40} first failure",
             f"{'-' * 14} {'-' * 40} {'-' * 13}"]
    survivors = []
    for name, (description, _) in mutants.items():
        if name == "none":
            continue
        failed, first = results[name]
        if not failed:
            survivors.append(name)
        table.append(f"{name:<14} {(' '.join(failed) or 'none (survives)'):<40} {first}")
        table.append(f"{'':<14} {description}")
    table.append(f"runs: {' '.join(RUNS)}")
    text = "\n".join(table)
    print(text)
    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write(text + "\n")
    killed = len(mutants) - 1 - len(survivors)
    if survivors:
        print(f"HAND MUTANTS FAIL: {killed} of {len(mutants) - 1} killed; surviving: {' '.join(survivors)}")
        return 1
    print(f"HAND MUTANTS PASS: {killed} of {len(mutants) - 1} killed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

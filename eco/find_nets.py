#!/usr/bin/env python3
"""Find the nets that revision 2 connects to, by their logic function in the routed netlist.

Every net gets a signature from random values on the inputs, register outputs and macro
outputs, and a net is taken when its signature equals the function that the change needs.
The result is a Tcl file of net and pin names for the ECO stage.
"""

import glob
import gzip
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"find_nets: {message}", file=sys.stderr)
    sys.exit(1)


# LIBRARY
def read_functions(lib_dir):
    functions = {}
    files = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA"):
        for flavour in ("LVT", "SLVT", "RVT"):
            files += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*")
    if not files:
        fail(f"no cell libraries in {lib_dir}")
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(cell, {})[pin] = function
    return functions


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), function, "eval")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.replace("\\", "").strip()] = (cell, {pin: net.strip().replace("\\", "") for pin, net in PIN.findall(body)})
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: find_nets.py NETLIST LIB_DIR TCL_OUT")
    netlist, lib_dir, output = sys.argv[1:]
    functions = read_functions(lib_dir)
    cells = read_netlist(netlist)
    compiled = {cell: {pin: compile_function(f) for pin, f in pins.items()} for cell, pins in functions.items()}

    # SIGNATURES
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin in compiled.get(cell, {}):
            if pin in pins:
                driver[pins[pin]] = (name, pin)
    rng = random.Random(1)
    value = {}

    # Address bits are 1 in one pattern of eight, so that the decodes of words 0 and 1 are true
    # in about a quarter of the patterns and differ from a constant.
    for bit in range(12):
        for port_name in (f"s_axi_araddr[{bit}]", f"s_axi_awaddr[{bit}]"):
            value[port_name] = rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH)

    def signature(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in driver:
                value[top] = rng.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = driver[top]
            cell, pins = cells[name]
            inputs = [pins[p] for p in pins if p not in compiled[cell] and pins[p]]
            missing = [n for n in inputs if n not in value]
            if missing:
                stack.extend(missing)
                continue
            local = {p: value[pins[p]] for p in pins if p not in compiled[cell] and pins[p]}
            value[top] = eval(compiled[cell][pin], {}, {"v": local}) & MASK
            stack.pop()
        return value[net]

    nets = set()
    for cell, pins in cells.values():
        nets.update(n for n in pins.values() if n)
    for net in sorted(nets):
        signature(net)

    def register_q(name):
        cell, pins = cells.get(name, (None, None))
        if cell is None:
            fail(f"register {name} is not in the netlist")
        return ~value[pins["QN"]] & MASK

    def matches(target, exclude=()):
        if target in (0, MASK):
            fail("a searched function is constant over the patterns")
        return [n for n in sorted(nets) if value[n] == target and n not in exclude]

    def port(name):
        if name not in value:
            fail(f"port {name} is not in the netlist")
        return value[name]

    # READ DECODE
    address = {bit: port(f"s_axi_araddr[{bit}]") for bit in range(2, 12)}
    upper_zero = MASK
    for bit in range(3, 12):
        upper_zero &= ~address[bit]
    word0 = upper_zero & ~address[2] & MASK
    word1 = upper_zero & address[2] & MASK
    fire = register_q("u_regs.read_ready$_SDFF_PP0_") & port("s_axi_arvalid")
    found = {}
    for key, target in (("word0", word0), ("word1", word1), ("read_fire", fire)):
        candidates = matches(target)
        if not candidates:
            fail(f"no net computes {key}")
        found[key] = candidates

    # READ DATA FLOPS
    # Each read data flop loads on read_fire: D = fire ? value : Q. The value net of bit 12 is the
    # other input of the AND term that holds read_fire.
    result = {}
    for bit in (0, 1, 12):
        flop = f"u_regs.read_data[{bit}]$_DFFE_PP_"
        if flop not in cells:
            fail(f"{flop} is not in the netlist")
        result[f"read_d{bit}"] = cells[flop][1]["D"]
        result[f"read_flop{bit}"] = flop
    d_cell, d_pins = cells[driver[result["read_d12"]][0]]
    if not d_cell.startswith("AO32"):
        fail(f"read_data[12] is loaded through {d_cell}, not AO32")
    fire_pins = [p for p in ("B1", "B2") if value[d_pins[p]] == fire]
    if len(fire_pins) != 1:
        fail("read_data[12]: read_fire is not on one pin of the B term")
    other = "B2" if fire_pins[0] == "B1" else "B1"
    result["value12"] = d_pins[other]
    result["value12_pin"] = f"{driver[result['read_d12']][0]}/{other}"

    # CTRL BYTE 1
    # SRC_ID[11:8] load with byte lane 1 of CTRL: D = enable ? wdata & ~reset : Q. Bit 12 takes
    # the same enable and reset, so they are found on the D driver of SRC_ID[8].
    flop = "u_regs.source_id[8]$_DFFE_PP_"
    d_name, d_pin = driver[cells[flop][1]["D"]]
    d_cell, d_pins = cells[d_name]
    if not d_cell.startswith("AO32"):
        fail(f"{flop} is loaded through {d_cell}, not AO32")
    wdata8 = port("s_axi_wdata[8]")
    q8 = register_q(flop)
    a_term = [d_pins[p] for p in ("A1", "A2", "A3")]
    b_term = [d_pins[p] for p in ("B1", "B2")]
    if sum(value[n] == wdata8 for n in a_term) != 1 or sum(value[n] == q8 for n in b_term) != 1:
        fail(f"{d_name} does not hold wdata[8] and the register in its two terms")
    enable_n = next(n for n in b_term if value[n] != q8)
    enable = [n for n in a_term if value[n] == ~value[enable_n] & MASK]
    reset_n = [n for n in a_term if value[n] not in (wdata8, ~value[enable_n] & MASK)]
    if len(enable) != 1 or len(reset_n) != 1:
        fail(f"{d_name}: enable and reset not found")
    result["ctrl_enable"] = enable[0]
    result["ctrl_enable_n"] = enable_n
    result["ctrl_reset_n"] = reset_n[0]
    wdata12 = matches(port("s_axi_wdata[12]"), exclude=("s_axi_wdata[12]",))
    if not wdata12:
        fail("no buffered copy of wdata[12]")

    # QUEUE SPACE AT THE SLOT RESERVATION
    # has_space of queue q is the complement of committed[6], the QN net of that flop. The slot
    # reservation takes the product of the two queues of each port, in every gate that
    # synthesis gave it. Such a gate has both nets of a port in one product term of its
    # function. The nets' other loads must be the counters' own adders and the scan chain.
    space = {}
    for queue in range(4):
        name = f"queues[{queue}].u_queue.committed[6]$_DFF_P_"
        if name not in cells:
            fail(f"{name} is not in the netlist")
        space[queue] = cells[name][1]["QN"]
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in compiled.get(cell, {}) and pin not in ("Q", "QN"):
                loads.setdefault(net, []).append((name, pin))

    def product_pins(cell, pins, first, second):
        for output, function in functions.get(cell, {}).items():
            for term in function.replace("(", " ").replace(")", " ").split("+"):
                factors = [factor.strip() for factor in term.split("*")]
                names = {pin for pin in pins if pins[pin] == first and pin in factors}
                if names and any(pins.get(f) == second for f in factors):
                    return sorted(names)
        return []

    for port_index in (0, 1):
        first, second = space[2 * port_index], space[2 * port_index + 1]
        gated = []
        for name, pin in loads.get(first, []):
            cell, pins = cells[name]
            if pin in product_pins(cell, pins, first, second):
                gated.append(f"{name}/{pin}")
        if not gated:
            fail(f"port {port_index}: no gate takes the product of its two queues' space")
        gated_cells = {pin.rsplit("/", 1)[0] for pin in gated}
        for net in (first, second):
            for name, pin in loads.get(net, []):
                cell = cells[name][0]
                if name in gated_cells or pin == "SI" or re.match(r"^(FA|HA|XOR|XNOR)", cell):
                    continue
                fail(f"port {port_index}: {name} ({cell}) reads queue space outside a product")
        result[f"space{port_index}"] = first
        result[f"space{port_index}_pins"] = " ".join(gated)

    with open(output, "w") as out:
        out.write(f"# Generated by eco/find_nets.py from {netlist}. Do not edit.\n")
        for key in ("word0", "word1", "read_fire"):
            out.write(f"set eco_nets({key}) {{{' '.join(found[key])}}}\n")
        out.write(f"set eco_nets(wdata12) {{{' '.join(wdata12)}}}\n")
        for key, net in sorted(result.items()):
            out.write(f"set eco_nets({key}) {{{net}}}\n")
    for key in ("word0", "word1", "read_fire"):
        print(f"{key}: {' '.join(found[key])}")
    print(f"wdata12: {' '.join(wdata12)}")
    for key, net in sorted(result.items()):
        print(f"{key}: {net}")


main()

#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/faenzal_pcs.json")
parser.add_argument("--tie", nargs="*", default=[], help="mode inputs held in function, as PORT=0 or PORT=1")
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL reset_crossings: {message}")
    sys.exit(1)


design = json.load(open(arguments.design))
top = design["top"]
clock_ports = [clock["port"] for clock in design["clocks"]]
reset_ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
ties = dict(tie.split("=", 1) for tie in arguments.tie)
if any(value not in ("0", "1") for value in ties.values()):
    stop(f"a tie is not 0 or 1: {' '.join(arguments.tie)}")
if shutil.which("yosys") is None:
    stop("yosys is not installed")
os.makedirs(arguments.out, exist_ok=True)

# OWN RESET OF EACH CLOCK
# A clock's own reset has the same first word and the same lane number (phy_rx_clk_3 and
# phy_rx_rst_n_3, apb_pclk and apb_presetn).
def name_key(port):
    number = re.search(r"_(\d+)$", port)
    return port.split("_")[0], number.group(1) if number else None


own_reset = {}
for clock in clock_ports:
    matches = [reset for reset in reset_ports if name_key(reset) == name_key(clock)]
    if len(matches) != 1:
        stop(f"clock {clock} has {len(matches)} resets of its own name ({' '.join(matches) or 'none'})")
    own_reset[clock] = matches[0]

# LIBERTY VIEWS
# Combinational kit cells are read as logic, so that the held mode inputs fold the clock muxes.
# Clock gates and macros stay boxes and are described by their Liberty pins.
lib_dir = os.path.join(arguments.platform, "lib", "NLDM")
logic_libs = []
for group in ("INVBUF", "SIMPLE", "AO", "OA"):
    found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_LVT_SS_nldm_*"))
    if not found:
        stop(f"no {group} LVT SS Liberty in {lib_dir}")
    logic_libs.append(found[0])
box_libs = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_LVT_SS_nldm_*"))[:1]
if not box_libs:
    stop(f"no SEQ LVT SS Liberty in {lib_dir}")
box_libs += [f"{lib_dir}/{macro}.lib" for macro in design.get("macros", []) if os.path.exists(f"{lib_dir}/{macro}.lib")]

# FLAT NETLIST
# The RTL is elaborated with its hierarchy, every flop of a synchronizer is marked, and the
# design is flattened with the mode inputs tied. Memories become flops, so that each word is
# checked like any other register.
netlist = os.path.join(arguments.out, "flat.json")
log = os.path.join(arguments.out, "yosys.log")
commands = [f"read_liberty {lib}" for lib in logic_libs]
commands += [f"read_liberty -lib {lib}" for lib in box_libs]
commands.append(f"read_slang -D SYNTHESIS --top {top} --compat vcs --ignore-assertions --keep-hierarchy "
                + " ".join(design["files"]))
commands += [
    f"hierarchy -check -top {top}",
    "setattr -set crossing_sync 1 sync_2ff$*/t:*",
    "setattr -set crossing_reset 1 reset_sync$*/t:*",
    "flatten",
    "delete t:$scopeinfo",
]
if ties:
    commands.append(f"cd {top}")
    commands.append("delete -port " + " ".join(ties))
    commands += [f"connect -nounset -set {port} 1'b{value}" for port, value in ties.items()]
    commands.append("cd")
commands += ["opt_expr", "opt_clean", "memory_collect", "memory_map", "opt_expr", "opt_clean",
             "setattr -unset src", f"write_json {netlist}"]
result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)], capture_output=True, text=True)
if result.returncode != 0:
    stop(f"yosys failed, see {log}: {(result.stderr or result.stdout).strip()[-400:]}")
module = json.load(open(netlist))["modules"].get(top)
if module is None:
    stop(f"{netlist} has no module {top}")
cells = module["cells"]
ports = module["ports"]
for port in clock_ports + reset_ports:
    if port not in ports:
        stop(f"{top} has no port {port}")


# LIBERTY PINS OF THE BOXES
# For each pin: its direction, whether it is a clock, its clock-gate role and its first
# related pin.
def read_liberty_cells(paths, wanted):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in wanted - set(found):
            start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
            if start is None:
                continue
            depth = 0
            pins = {}
            current = None
            pin_depth = 0
            for line in text[start.end() - 1:].splitlines():
                header = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
                if header and current is None:
                    current = header.group(2)
                    pins[current] = {"related": None}
                    pin_depth = depth
                elif current is not None:
                    attribute = re.match(r"\s*(\w+)\s*:\s*\"?([\w!]+)\"?\s*;", line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "related_pin":
                            pins[current]["related"] = pins[current]["related"] or value
                        else:
                            pins[current].setdefault(key, value)
                depth += line.count("{") - line.count("}")
                if current is not None and depth <= pin_depth:
                    current = None
                if depth <= 0:
                    break
            found[name] = pins
    return found


box_types = {cell["type"] for cell in cells.values() if not cell["type"].startswith("$")}
box_pins = read_liberty_cells(box_libs, box_types)
for box in box_types - set(box_pins):
    stop(f"cell {box} is neither logic nor a clock gate or macro with a Liberty view")

# CELL KINDS
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux",
           "$_NOT_", "$_BUF_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_ANDNOT_",
           "$_ORNOT_", "$_MUX_"}
WHOLE = {"$neg", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$eq", "$ne", "$eqx", "$nex",
         "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
         "$pow", "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool"}
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
         "$dffsre"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}

# DRIVERS
driver = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            driver[bit] = ("port", name, index)
for name, cell in cells.items():
    kind = cell["type"]
    if not (kind in BITWISE or kind in WHOLE or kind in FLOPS or kind in ("$mux", "$pmux", "$bmux", "$demux")
            or kind in box_pins):
        stop(f"cell {name} of type {kind} is not handled")
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][pin]):
                if isinstance(bit, int):
                    driver[bit] = ("cell", name, pin, index)

bit_names = defaultdict(list)
for name, net in module["netnames"].items():
    if not net.get("hide_name"):
        for index, bit in enumerate(net["bits"]):
            bit_names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]")


def bit_name(bit):
    names = bit_names.get(bit)
    if not names:
        return f"net {bit}"
    return min(names, key=lambda name: (name.count("."), len(name), name))


def register_name(cell_name, cell):
    # Registers keep their RTL name in the cell name; memory words are named by their net.
    match = re.fullmatch(r"(?:\$flatten)?(.*?)\.?\$driver\$(.+)", cell_name)
    if match:
        return (match.group(1).replace("\\", "") + "." + match.group(2)).lstrip(".")
    for bit in cell["connections"].get("Q", []):
        if bit in bit_names:
            return re.sub(r"\[\d+\]$", "", bit_name(bit))
    return cell_name.replace("\\", "")


def fanin(cell, pin, index):
    """Input bits that output bit index of pin depends on, for a combinational cell."""
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell["parameters"]
    inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
    if kind in BITWISE:
        bits = []
        for source in inputs:
            width = len(connections[source])
            if source == "S" and kind == "$_MUX_":
                bits.append(connections[source][0])
            elif index < width:
                bits.append(connections[source][index])
            elif width and int(parameters.get(f"{source}_SIGNED", "0"), 2):
                bits.append(connections[source][-1])
        return bits
    if kind == "$mux":
        return [connections["A"][index], connections["B"][index]] + connections["S"]
    if kind == "$pmux":
        width = len(connections["A"])
        return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
    if kind == "$bmux":
        width = len(connections["Y"])
        return connections["A"][index::width] + connections["S"]
    if kind == "$demux":
        width = len(connections["A"])
        return [connections["A"][index % width]] + connections["S"]
    return [bit for source in inputs for bit in connections[source]]


# CLOCK OF EACH FLOP, GATE AND MACRO PIN
# A clock is traced through clock gates to a clock port of the design.
def box_role(kind, role):
    return [pin for pin, attributes in box_pins[kind].items() if attributes.get(role) == "true"]


clock_cache = {}


def clock_of(bit, what):
    path = []
    while bit not in clock_cache:
        path.append(bit)
        source = driver.get(bit)
        if source and source[0] == "port" and source[1] in clock_ports:
            clock_cache[bit] = source[1]
        elif source and source[0] == "cell" and cells[source[1]]["type"] in box_pins \
                and source[2] in box_role(cells[source[1]]["type"], "clock_gate_out_pin"):
            bit = cells[source[1]]["connections"][box_role(cells[source[1]]["type"], "clock_gate_clock_pin")[0]][0]
            continue
        else:
            stop(f"the clock of {what} does not trace to a clock port of {arguments.design} ({bit_name(bit)})")
    for step in path:
        clock_cache[step] = clock_cache[bit]
    return clock_cache[bit]


# SINKS AND SOURCES
# A sink is a flop bit, a clock-gate enable or a macro input, each with its clock. A source is
# where a walk back from a sink stops: a port, a flop bit or a macro output.
sinks = []                      # (kind, label, clock, data bits, asynchronous bits, synchronizer stage)
source_clock = {}               # flop and macro output bit -> clock
source_async = {}               # flop output bit -> its asynchronous set and reset bits
sync_outputs = set()            # flop output bits of the two-flop synchronizers
reset_stages = set()            # flop output bits of the reset synchronizers
for name, cell in cells.items():
    kind = cell["type"]
    connections = cell["connections"]
    if kind in FLOPS:
        clock = clock_of(connections["CLK"][0], f"flop {name}")
        label = register_name(name, cell)
        attributes = cell.get("attributes", {})
        stage = "crossing_sync" in attributes or "crossing_reset" in attributes
        shared = [bit for pin in connections if pin not in ("CLK", "D", "Q") and pin not in ASYNC_PINS
                  for bit in connections[pin]]
        for index, bit in enumerate(connections["Q"]):
            asynchronous = [connections[pin][index] if len(connections[pin]) > 1 else connections[pin][0]
                            for pin in ASYNC_PINS if pin in connections]
            source_clock[bit] = clock
            if any(isinstance(item, int) for item in asynchronous):
                source_async[bit] = asynchronous
            if "crossing_sync" in attributes:
                sync_outputs.add(bit)
            if "crossing_reset" in attributes:
                reset_stages.add(bit)
            sinks.append(("flop", label, clock, [connections["D"][index]] + shared, asynchronous, stage))
    elif kind in box_pins:
        pins = box_pins[kind]
        gate_clock = box_role(kind, "clock_gate_clock_pin")
        if gate_clock:
            clock = clock_of(connections[gate_clock[0]][0], f"clock gate {name}")
            enables = box_role(kind, "clock_gate_enable_pin") + box_role(kind, "clock_gate_test_pin")
            sinks.append(("gate", f"{name.replace(chr(92), '')} enable", clock,
                          [bit for pin in enables for bit in connections[pin]], [], False))
            continue
        for pin, direction in cell["port_directions"].items():
            attributes = pins.get(pin)
            if attributes is None:
                stop(f"{kind} pin {pin} is not in its Liberty view")
            if attributes.get("clock") == "true":
                continue
            related = attributes["related"]
            if related is None or related not in connections:
                stop(f"{kind} pin {pin} has no clock in its Liberty view")
            clock = clock_of(connections[related][0], f"{name} pin {related}")
            if direction == "output":
                for bit in connections[pin]:
                    source_clock[bit] = clock
            else:
                sinks.append(("macro", f"{name.replace(chr(92), '')} {pin}", clock, connections[pin], [], False))


# CONE SUMMARY
# For every net: the clocks of the flops behind it, the sources behind it that change
# asynchronously to any clock (reset inputs and flops set or reset asynchronously), and the
# clocks of the synchronizer outputs behind it.
summary_cache = {}
EMPTY = (frozenset(), frozenset(), frozenset())


def is_reset_port(bit):
    source = driver.get(bit)
    return source is not None and source[0] == "port" and source[1] in reset_ports


def leaf_summary(bit):
    source = driver.get(bit)
    if source is None:
        return EMPTY
    if source[0] == "port":
        return (frozenset(), frozenset([bit]), frozenset()) if source[1] in reset_ports else EMPTY
    if bit in source_clock:
        clocks = frozenset([source_clock[bit]])
        return (clocks, frozenset([bit]) if bit in source_async else frozenset(),
                clocks if bit in sync_outputs else frozenset())
    return None


def summary(start):
    if not isinstance(start, int):
        return EMPTY
    stack = [start]
    entered = set()
    while stack:
        bit = stack[-1]
        if not isinstance(bit, int) or bit in summary_cache:
            stack.pop()
            continue
        leaf = leaf_summary(bit)
        if leaf is not None:
            summary_cache[bit] = leaf
            stack.pop()
            continue
        _, name, pin, index = driver[bit]
        inputs = [item for item in fanin(cells[name], pin, index) if isinstance(item, int)]
        pending = [item for item in inputs if item not in summary_cache]
        if pending:
            if bit in entered:
                stop(f"combinational loop through {bit_name(bit)}")
            entered.add(bit)
            stack.extend(pending)
            continue
        summary_cache[bit] = tuple(frozenset().union(*(summary_cache[item][part] for item in inputs))
                                   for part in range(3))
        entered.discard(bit)
        stack.pop()
    return summary_cache[start]


def cone(start_bits):
    """Every net behind start_bits back to the sources, the sources included."""
    seen = set()
    stack = [bit for bit in start_bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = driver.get(bit)
        if source is None or source[0] == "port" or bit in source_clock:
            continue
        _, name, pin, index = source
        stack.extend(item for item in fanin(cells[name], pin, index) if isinstance(item, int))
    return seen


# ASSERTING INPUTS OF THE ASYNCHRONOUS FLOPS
# The reset inputs behind a flop's asynchronous set or reset, followed through other such flops
# (a plain flop there is named itself). A reset synchronizer on a clock that takes the clock's
# own reset gives the clock's domain reset, and a flop asserted only by that reset changes
# synchronously on its own clock.
asserted_by = {}


def assertion(bit, path=()):
    if bit not in asserted_by:
        if bit in path:
            stop(f"asynchronous reset loop through {bit_name(bit)}")
        names = set()
        for item in cone(source_async[bit]):
            source = driver.get(item)
            if source and source[0] == "port":
                names.add(source[1])
            elif item in source_async and item != bit:
                names |= assertion(item, path + (bit,))
            elif item in source_clock and item != bit:
                names.add(bit_name(item))
        asserted_by[bit] = frozenset(names)
    return asserted_by[bit]


domain_reset = defaultdict(set)
for bit in source_async:
    if bit in reset_stages and own_reset[source_clock[bit]] in assertion(bit):
        domain_reset[source_clock[bit]] |= assertion(bit)


def offends(clock, source):
    """Whether source changes asynchronously to clock."""
    if driver[source][0] == "port":
        return True
    if source_clock[source] != clock:
        return True
    return source in source_async and not assertion(source) <= domain_reset[clock]


def describe(source):
    if driver[source][0] == "port":
        return f"reset input {driver[source][1]}"
    name = re.sub(r"\[\d+\]$", "", bit_name(source))
    if source in source_async:
        return f"{name} (asserted by {' and '.join(sorted(assertion(source)))})"
    return f"{name} ({source_clock[source]})"


# QUALIFIED DATA
# A register of another clock may be loaded through a mux whose select comes from a
# synchronizer on the sink's clock, as the held request and read data of the APB handshake
# are. The protocol keeps the data still while the synchronized level is high, which this
# check does not see. A select never qualifies what reaches it, and a reset input or an
# asynchronously asserted flop is never qualified.
def mux_inputs(cell, pin, index):
    connections = cell["connections"]
    if cell["type"] == "$mux":
        return [connections["A"][index], connections["B"][index]], connections["S"]
    width = len(connections["A"])
    return [connections["A"][index]] + connections["B"][index::width], connections["S"]


def offenders(clock, data, resets):
    found = set()
    seen = set()
    stack = [(bit, False) for bit in data if isinstance(bit, int)]
    while stack:
        bit, qualified = stack.pop()
        if (bit, qualified) in seen:
            continue
        seen.add((bit, qualified))
        source = driver.get(bit)
        if source is None:
            continue
        if source[0] == "port" or bit in source_clock:
            if (is_reset_port(bit) or bit in source_clock) and offends(clock, bit) and bit not in resets:
                plain = not is_reset_port(bit) and bit not in source_async
                if not (qualified and plain):
                    found.add(bit)
            continue
        _, name, pin, index = source
        cell = cells[name]
        if cell["type"] in ("$mux", "$pmux"):
            inputs, select = mux_inputs(cell, pin, index)
            gated = qualified or any(clock in summary(item)[2] for item in select)
            stack.extend((item, gated) for item in inputs if isinstance(item, int))
            stack.extend((item, False) for item in select if isinstance(item, int))
            continue
        stack.extend((item, qualified) for item in fanin(cell, pin, index) if isinstance(item, int))
    return found


# CHECK
# A sink must not see an asynchronous source unless it is a synchronizer stage or the same
# source also sets or resets it asynchronously.
findings = defaultdict(lambda: {"clock": None, "bits": 0, "sources": set()})
counts = defaultdict(int)
for kind, label, clock, data, asynchronous, stage in sinks:
    counts["synchronizer" if stage else kind] += 1
    if stage:
        continue
    clocks = set()
    special = set()
    for bit in data:
        bit_clocks, bit_special, _ = summary(bit)
        clocks |= bit_clocks
        special |= bit_special
    if not (clocks - {clock}) and not any(offends(clock, source) for source in special):
        continue
    found = offenders(clock, data, cone(asynchronous))
    if found:
        finding = findings[label]
        finding["clock"] = clock
        finding["bits"] += 1 if kind == "flop" else 0
        finding["sources"] |= {describe(source) for source in found}

if not counts["flop"]:
    stop(f"{netlist} has no flop to check")


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


for label in sorted(findings):
    finding = findings[label]
    flops = f" ({finding['bits']} flops)" if finding["bits"] > 1 else ""
    print(f"FAIL reset_crossings {label}{flops} on {finding['clock']}: {', '.join(sorted(finding['sources']))}")
checked = (f"{plural(counts['flop'], 'flop')}, {plural(counts['gate'], 'clock gate')} and "
           f"{plural(counts['macro'], 'macro pin')} on {plural(len(set(clock_cache.values())), 'clock')}, "
           f"{plural(counts['synchronizer'], 'synchronizer flop')}")
if findings:
    print(f"FAIL reset_crossings: {plural(len(findings), 'register')} and gates take an asynchronous signal "
          f"without a synchronizer ({checked})")
    sys.exit(1)
print(f"PASS reset_crossings: no asynchronous signal reaches a flop without a synchronizer ({checked})")

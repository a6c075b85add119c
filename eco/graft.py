#!/usr/bin/env python3
"""Writes the edit commands that give registers of the released layout their patched next state.

For each register named in the list, the input cone of its D pin is taken from the patched RTL's
synthesis netlist, back to register outputs, module inputs and constants, and written as new
cells for eco/edit.tcl. Register outputs are found in the layout by the register's name, and a
module input by a pin that it fed in the released synthesis netlist. The released cone's cells
that then drive nothing are removed.

The cone stops at every net whose function the released layout already computes. Both netlists
are simulated on the same random words at their common leaves (register outputs by register
name, module inputs by port name), and each patched net whose word equals a released net's word
(or its complement) is a candidate. A candidate is taken only where z3 proves the two functions
equal over all leaf values; the patched net then takes the released net (or a new inverter on
it). A candidate that z3 refutes, or leaves undecided within its time limit, is not taken.
Synthesis buffers are left out of the cone."""
import argparse
import hashlib
import glob
import gzip
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
parser.add_argument("--released", required=True, help="synthesis netlist of release 1.0")
parser.add_argument("--registers", required=True, help="list: INSTANCE_PATH REGISTER per line")
parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
parser.add_argument("--layout", required=True, help="netlist of the released layout, for the cells that it still has")
parser.add_argument("--out", required=True)
parser.add_argument("--write-registers", action="store_true",
                    help="write the register list again from the netlists, for its listed instances")
args = parser.parse_args()


def fail(message):
    print(f"graft: {message}", file=sys.stderr)
    sys.exit(1)


# OUTPUT PINS OF THE KIT'S CELLS
# and their Boolean functions, as Python expressions on the input pins' words
outputs = {}
functions = {}
for path in glob.glob(f"{args.liberty}/asap7sc7p5t_*_LVT_SS_nldm_*"):
    text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    for cell, body in re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
        outputs[cell] = set()
        for pin, head in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body, re.S):
            if not re.search(r'direction\s*:\s*output', head):
                continue
            outputs[cell].add(pin)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
            if function:
                functions[(cell, pin)] = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
if not outputs:
    fail(f"no Liberty found in {args.liberty}")


# NETLIST MODULES
def name_of(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = name_of(match.group(1)), match.group(3)
        inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for port in names.split(","):
                port = name_of(port)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    inputs.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    inputs.add(port)
        aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            aliases[net_name(left)] = net_name(right)
        cells = {}
        for master, cell, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
            cells[name_of(cell)] = (master, {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
        modules[name] = {"inputs": inputs, "aliases": aliases, "cells": cells}
    return modules


def net_name(token):
    token = token.strip()
    if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", token):
        return "const:" + str(int(token.split("'")[1][1:], 16 if "'h" in token else 2))
    if token.startswith("\\"):
        return token[1:].strip()
    bus = re.fullmatch(r"(\S+?)\s*\[(\d+)\]", token)
    return f"{bus.group(1)}[{bus.group(2)}]" if bus else token


def resolve(module, net):
    seen = set()
    while net in module["aliases"] and net not in seen:
        seen.add(net)
        net = module["aliases"][net]
    return net


def drivers(module):
    driven = {}
    for cell, (master, pins) in module["cells"].items():
        if master not in outputs:
            fail(f"no Liberty cell {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driven[resolve(module, net)] = (cell, pin)
    return driven


# SIMULATION
# Every leaf gets a fixed random word of WORD bits, taken from its name, so that both netlists
# see the same values at the same leaves.
WORD = 1 << 15
MASK = (1 << WORD) - 1


def leaf_word(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(WORD // 8), "little")


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def simulate(module, driven, nets):
    """Words of the given nets, and of every net in their fan-in, back to the leaves."""
    words = {}
    stack = list(nets)
    while stack:
        net = stack[-1]
        if net in words:
            stack.pop()
            continue
        if net.startswith("const:"):
            words[net] = MASK if net.split(":")[1] != "0" else 0
        elif net not in driven:
            words[net] = leaf_word("input:" + net)
        else:
            source, pin = driven[net]
            master, pins = module["cells"][source]
            if is_register(master):
                word = leaf_word("register:" + source)
                words[net] = word ^ MASK if pin.startswith("QN") else word
            else:
                inputs = {input_pin: resolve(module, input_net) for input_pin, input_net in pins.items()
                          if input_pin not in outputs[master]}
                missing = [input_net for input_net in inputs.values() if input_net not in words]
                if missing:
                    stack.extend(missing)
                    continue
                function = functions.get((master, pin))
                if function is None:
                    fail(f"no function for {master}/{pin}")
                words[net] = eval(function, {"__builtins__": {}}, {k: words[v] for k, v in inputs.items()}) & MASK
        stack.pop()
    return words


# PROOF
class Term:
    """An SMT-LIB Boolean term, built by evaluating a Liberty function on terms."""
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


def smt_cone(module, driven, nets, prefix, names, lines):
    """Defines the given nets and their fan-in as SMT-LIB functions; returns their symbols."""
    stack = list(nets)
    while stack:
        net = stack[-1]
        if (prefix, net) in names:
            stack.pop()
            continue
        if net.startswith("const:"):
            names[(prefix, net)] = "true" if net.split(":")[1] != "0" else "false"
        elif net not in driven or is_register(module["cells"][driven[net][0]][0]):
            if net in driven:
                source, pin = driven[net]
                leaf = "register:" + source
            else:
                leaf, pin = "input:" + net, ""
            if ("leaf", leaf) not in names:
                names[("leaf", leaf)] = f"l{len(names)}"
                lines.append(f"(declare-const {names[('leaf', leaf)]} Bool)")
            symbol = names[("leaf", leaf)]
            names[(prefix, net)] = f"(not {symbol})" if pin.startswith("QN") else symbol
        else:
            source, pin = driven[net]
            master, pins = module["cells"][source]
            inputs = {input_pin: resolve(module, input_net) for input_pin, input_net in pins.items()
                      if input_pin not in outputs[master]}
            missing = [input_net for input_net in inputs.values() if (prefix, input_net) not in names]
            if missing:
                stack.extend(missing)
                continue
            term = eval(functions[(master, pin)], {"__builtins__": {}},
                        {k: Term(names[(prefix, v)]) for k, v in inputs.items()})
            symbol = f"{prefix}{len(names)}"
            lines.append(f"(define-fun {symbol} () Bool {term.text})")
            names[(prefix, net)] = symbol
        stack.pop()


def prove(new, new_driven, old, old_driven, pairs):
    """For each (patched net, released net, inverted), z3's answer: unsat where the two are equal."""
    if not pairs:
        return []
    names, lines = {}, ["(set-option :timeout 20000)"]
    smt_cone(new, new_driven, [pair[0] for pair in pairs], "n", names, lines)
    smt_cone(old, old_driven, [pair[1] for pair in pairs], "o", names, lines)
    for net, released_net, inverted in pairs:
        other = names[("o", released_net)]
        other = f"(not {other})" if inverted else other
        lines.append(f"(push)(assert (xor {names[('n', net)]} {other}))(check-sat)(pop)")
    try:
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"z3 did not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        fail(f"z3 gave {len(answers)} answers for {len(pairs)} checks: {result.stdout[:200]} {result.stderr[:200]}")
    return answers


def changed_registers(new, new_driven, old, old_driven):
    """Registers of both netlists whose D differs, and as REGISTER:gate those whose clock gate's
    enable differs. Different words show a change at once; equal words are proved equal by z3,
    since a change can hide in input values that the random words never reach."""
    def next_state(module, driven):
        nets, gated = {}, {}
        for cell, (master, pins) in module["cells"].items():
            if not master.startswith(("DFF", "SDF")) or not cell.endswith("_reg"):
                continue
            nets[cell[:-4]] = resolve(module, pins["D"])
            source = driven.get(resolve(module, pins["CLK"]))
            if source and module["cells"][source[0]][0].startswith("ICG"):
                gated.setdefault(source[0], []).append(cell[:-4])
        # a clock gate goes by the first register that it clocks
        for gate, names in gated.items():
            nets[min(names, key=register_order) + ":gate"] = resolve(module, module["cells"][gate][1]["ENA"])
        words = simulate(module, driven, list(nets.values()))
        return {name: (net, words[net]) for name, net in nets.items()}

    new_state = next_state(new, new_driven)
    old_state = next_state(old, old_driven)
    common = sorted(new_state.keys() & old_state.keys())
    changed = {name for name in common if new_state[name][1] != old_state[name][1]}
    alike = [name for name in common if name not in changed]
    answers = prove(new, new_driven, old, old_driven, [(new_state[name][0], old_state[name][0], False) for name in alike])
    if "unknown" in answers:
        fail(f"z3 left the next state of {[name for name, answer in zip(alike, answers) if answer == 'unknown'][:5]} undecided")
    return changed | {name for name, answer in zip(alike, answers) if answer == "sat"}


def register_order(name):
    """Registers by name and bit index, a register's clock gate after it."""
    base, _, kind = name.partition(":")
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", base)] + [kind]


def drop_buffers(module):
    """Synthesis buffers become aliases of their inputs."""
    for cell, (master, pins) in list(module["cells"].items()):
        if master.startswith("BUF"):
            module["aliases"][resolve(module, pins["Y"])] = resolve(module, pins["A"])
            del module["cells"][cell]


def module_for(modules, instance):
    wanted = "$pcs_port." + instance.replace("/", ".")
    found = [name for name in modules if name.endswith(wanted)]
    if len(found) != 1:
        fail(f"{len(found)} modules for {instance}")
    return modules[found[0]]


# The finish stage gives an instance that shares its name with a net the suffix _cell.
layout_cells = set()
for match in re.finditer(r"^\s*\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(", open(args.layout).read(), re.M):
    layout_cells.add(re.sub(r"_cell$", "", name_of(match.group(1))))

patched = read_modules(args.patched)
released = read_modules(args.released)
requests = [line.split() for line in open(args.registers) if line.strip() and not line.startswith("#")]

# CONES
# One module instance at a time, so that logic that several registers share is added once.
commands = []
written = []
instances = []
for instance, register in requests:
    if instance not in instances:
        instances.append(instance)
for instance in instances:
    registers = [register for name, register in requests if name == instance]
    new = module_for(patched, instance)
    old = module_for(released, instance)
    new_driven = drivers(new)
    old_driven = drivers(old)
    tag = re.sub(r"\W", "_", instance.split("/")[-1])

    # Words of the released module's nets that a cell of the released layout drives, so that a
    # patched net with the same word (or its complement) reuses that cell's output
    old_words = simulate(old, old_driven, list(old_driven))
    released_by_word = {}
    for net, (source, pin) in sorted(old_driven.items()):
        master = old["cells"][source][0]
        word = old_words[net]
        if is_register(master) or word in (0, MASK) or f"{instance}/{source}" not in layout_cells:
            continue
        released_by_word.setdefault(word, (source, pin))

    # Each root is a pin of the released layout and the patched net that it takes: a register's D,
    # or, for "REGISTER gate", the enable of the clock gate that clocks the register, where both
    # netlists gate the same registers with it.
    def clock_gate(module, driven, cell):
        source = driven.get(resolve(module, module["cells"][cell][1]["CLK"]))
        if source is None or not module["cells"][source[0]][0].startswith("ICG"):
            fail(f"{instance}/{cell} has no clock gate")
        gated = sorted(name for name, (master, pins) in module["cells"].items()
                       if "CLK" in pins and resolve(module, pins["CLK"]) == resolve(module, module["cells"][source[0]][1]["GCLK"]))
        return source[0], gated

    # The list must name exactly the registers whose next state differs on the random words: a
    # register missed here would keep release 1.0's logic, and equiv would fail only much later.
    changed = changed_registers(new, new_driven, old, old_driven)
    listed = set(registers)
    if args.write_registers:
        registers = sorted(changed, key=register_order)
        written.extend(f"{instance} {register}" for register in registers)
    elif listed != changed:
        fail(f"{instance}: the register list misses {sorted(changed - listed)} and names unchanged {sorted(listed - changed)}")

    roots = {}
    for register in registers:
        name, _, kind = register.partition(":")
        cell = name + "_reg"
        if cell not in new["cells"] or cell not in old["cells"]:
            fail(f"{instance}/{cell} is missing from one of the netlists")
        if kind == "gate":
            new_gate, new_gated = clock_gate(new, new_driven, cell)
            old_gate, old_gated = clock_gate(old, old_driven, cell)
            if new_gated != old_gated:
                fail(f"{instance}: the clock gates of {cell} gate different registers")
            roots[f"{old_gate}/ENA"] = resolve(new, new["cells"][new_gate][1]["ENA"])
        else:
            roots[f"{cell}/D"] = resolve(new, new["cells"][cell][1]["D"])

    # Cone cells, from the D pins back to register outputs, module inputs, constants and released
    # nets that compute the same
    drop_buffers(new)
    new_driven = drivers(new)
    roots = {target: resolve(new, net) for target, net in roots.items()}
    new_words = simulate(new, new_driven, list(roots.values()))

    # Candidates among all nets of the full cone, proved in one z3 session
    full, stack = [], list(roots.values())
    while stack:
        net = stack.pop()
        if net in full or net.startswith("const:") or net not in new_driven:
            continue
        master, pins = new["cells"][new_driven[net][0]]
        if is_register(master):
            continue
        full.append(net)
        stack.extend(resolve(new, n) for p, n in pins.items() if p not in outputs[master])
    candidates = []
    for net in full:
        word = new_words[net]
        if word in released_by_word:
            candidates.append((net, released_by_word[word], False))
        elif word ^ MASK in released_by_word:
            candidates.append((net, released_by_word[word ^ MASK], True))
    released_net = {pair: resolve(old, old["cells"][pair[0]][1][pair[1]]) for _, pair, _ in candidates}
    proved = prove(new, new_driven, old, old_driven, [(net, released_net[pair], inverted) for net, pair, inverted in candidates])
    matches = {net: (pair, inverted) for (net, pair, inverted), answer in zip(candidates, proved) if answer == "unsat"}
    refuted = proved.count("sat")
    undecided = proved.count("unknown")

    cone, leaves, seen = [], {}, set()
    queue = list(roots.values())
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("const:"):
            leaves[net] = ("const", net.split(":")[1])
            continue
        driver = new_driven.get(net)
        if driver is None:
            if net not in new["inputs"]:
                fail(f"{instance}: net {net} has no driver and is no input")
            leaves[net] = ("input", net)
            continue
        source, pin = driver
        master, pins = new["cells"][source]
        if is_register(master):
            leaves[net] = ("register", f"{source}/{pin}")
            continue
        if net in matches:
            pair, inverted = matches[net]
            leaves[net] = ("inverse" if inverted else "reuse", "/".join(pair))
            continue
        if source not in cone:
            cone.append(source)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                queue.append(resolve(new, input_net))

    # Where a module input lies in the released layout: a cell pin that it fed in release 1.0,
    # through synthesis buffers that the flow removed
    def input_pins(port):
        found, pending, visited = [], [port], set()
        while pending:
            signal = pending.pop(0)
            if signal in visited:
                continue
            visited.add(signal)
            for name, (master, pins) in old["cells"].items():
                for pin, net in pins.items():
                    if resolve(old, net) != signal or pin in outputs[master]:
                        continue
                    if f"{instance}/{name}" in layout_cells:
                        found.append(f"{name}/{pin}")
                    elif master.startswith("BUF"):
                        pending.extend(resolve(old, out_net) for out_pin, out_net in pins.items() if out_pin in outputs[master])
        return sorted(found)[:8]

    inverter = next((master for master, _ in new["cells"].values() if master.startswith("INVx1_")), "INVx1_ASAP7_75t_L")
    inverters = []
    nets = {}
    for net, (kind, what) in leaves.items():
        if kind in ("register", "reuse"):
            nets[net] = f"[[pin_term {{{instance}/{what}}}] getNet]"
        elif kind == "inverse":
            nets[net] = f"[new_net {{{instance}/eco_{tag}_n{len(nets)}}}]"
            inverters.append((f"{instance}/eco_{tag}_inv{len(inverters)}", what, net))
        elif kind == "input":
            pins = input_pins(net)
            if not pins:
                fail(f"{instance}: input {net} fed no cell in release 1.0")
            nets[net] = f"[input_net {{{' '.join(instance + '/' + pin for pin in pins)}}}]"
        else:
            nets[net] = f"[tie_net {what} {{{instance}/eco_{tag}_tie{what}}} {{{instance}/{next(iter(roots)).rsplit('/', 1)[0]}}}]"
    for source in cone:
        master, pins = new["cells"][source]
        for pin, net in pins.items():
            net = resolve(new, net)
            if net not in nets:
                nets[net] = f"[new_net {{{instance}/eco_{tag}_n{len(nets)}}}]"

    # Each new cell is placed at the register or gate that it serves first.
    near = {}
    for target, root in roots.items():
        cell = target.rsplit("/", 1)[0]
        stack, visited = [root], set()
        while stack:
            net = stack.pop()
            if net in visited or net in leaves:
                continue
            visited.add(net)
            source = new_driven[net][0]
            near.setdefault(source, cell)
            master, pins = new["cells"][source]
            stack.extend(resolve(new, n) for p, n in pins.items() if p not in outputs[master])

    commands.append(f"# {instance}: {len(cone)} cells from the patched netlist and {len(inverters)} inverters for {len(roots)} registers")
    commands.append("set eco_nets [dict create]")
    for net, command in nets.items():
        commands.append(f"dict set eco_nets {{{net}}} {command}")
    for source in cone:
        master, pins = new["cells"][source]
        pairs = " ".join(f"{pin} [dict get $eco_nets {{{resolve(new, net)}}}]" for pin, net in pins.items())
        commands.append(f"add_cell {{{instance}/eco_{source.strip('_')}}} {master} {{{instance}/{near[source]}}} [list {pairs}]")
    for name, what, net in inverters:
        commands.append(f"add_cell {{{name}}} {inverter} {{{instance}/{what.rsplit('/', 1)[0]}}} "
                        f"[list A [[pin_term {{{instance}/{what}}}] getNet] Y [dict get $eco_nets {{{net}}}]]")
    commands.append("set released_nets {}")
    for target, root in roots.items():
        commands.append(f"lappend released_nets [[pin_term {{{instance}/{target}}}] getNet]")
        commands.append(f"move_pin {{{instance}/{target}}} [dict get $eco_nets {{{root}}}]")
    commands.append("foreach net $released_nets { remove_dead $net }")
    print(f"graft: {instance}: {len(registers)} registers, {len(cone)} cells, {len(inverters)} inverters, {len(leaves)} leaves "
          f"({sum(1 for kind, _ in leaves.values() if kind == 'register')} registers, "
          f"{sum(1 for kind, _ in leaves.values() if kind == 'input')} inputs, "
          f"{sum(1 for kind, _ in leaves.values() if kind in ('reuse', 'inverse'))} released nets); "
          f"{len(candidates)} simulation matches, {len(matches)} proved, {refuted} refuted, {undecided} undecided")

if args.write_registers:
    header = [line for line in open(args.registers) if line.startswith("#")]
    with open(args.registers, "w") as out:
        out.write("".join(header) + "\n".join(written) + "\n")

with open(args.out, "w") as out:
    out.write("# Written by eco/graft.py from the patched and released synthesis netlists.\n")
    out.write("\n".join(commands) + "\n")

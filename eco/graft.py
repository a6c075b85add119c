#!/usr/bin/env python3
"""Writes the edit commands that give registers of the released layout their patched next state.

For each register named in the list, the input cone of its D pin is taken from the patched RTL's
synthesis netlist, back to register outputs, module inputs and constants, and written as new
cells for eco/edit.tcl. Register outputs are found in the layout by the register's name, and a
module input by a pin that it fed in the released synthesis netlist. The released cone's cells
that then drive nothing are removed."""
import argparse
import glob
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
parser.add_argument("--released", required=True, help="synthesis netlist of release 1.0")
parser.add_argument("--registers", required=True, help="list: INSTANCE_PATH REGISTER per line")
parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
parser.add_argument("--layout", required=True, help="netlist of the released layout, for the cells that it still has")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"graft: {message}", file=sys.stderr)
    sys.exit(1)


# OUTPUT PINS OF THE KIT'S CELLS
outputs = {}
for path in glob.glob(f"{args.liberty}/asap7sc7p5t_*_LVT_SS_nldm_*"):
    text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    for cell, body in re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
        outputs[cell] = set(re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output', body, re.S))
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

    # Structural keys of both modules' nets, so that a patched cell whose master and inputs equal
    # a released cell's reuses that cell's output
    def net_key(module, driven, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net.startswith("const:"):
            key = ("const", net)
        elif net not in driven:
            key = ("input", net)
        else:
            source, pin = driven[net]
            master, pins = module["cells"][source]
            if master.startswith(("DFF", "SDF", "ICG")):
                key = ("register", source, pin)
            else:
                inputs = tuple(sorted((input_pin, net_key(module, driven, resolve(module, input_net), memo))
                                      for input_pin, input_net in pins.items() if input_pin not in outputs[master]))
                key = None if any(part[1] is None for part in inputs) else ("cell", master, pin, inputs)
        memo[net] = key
        return key

    old_memo, new_memo = {}, {}
    released_by_key = {}
    for net, (source, pin) in old_driven.items():
        key = net_key(old, old_driven, net, old_memo)
        if key and key[0] == "cell" and f"{instance}/{source}" in layout_cells:
            released_by_key.setdefault(key, (source, pin))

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
    # cells that compute the same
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
        key = net_key(new, new_driven, net, new_memo)
        if key in released_by_key and net not in roots.values():
            leaves[net] = ("reuse", "/".join(released_by_key[key]))
            continue
        if master.startswith(("DFF", "SDF", "ICG")):
            leaves[net] = ("register", f"{source}/{pin}")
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

    nets = {}
    for net, (kind, what) in leaves.items():
        if kind in ("register", "reuse"):
            nets[net] = f"[[pin_term {{{instance}/{what}}}] getNet]"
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

    commands.append(f"# {instance}: {len(cone)} cells from the patched netlist for {len(roots)} registers")
    commands.append("set eco_nets [dict create]")
    for net, command in nets.items():
        commands.append(f"dict set eco_nets {{{net}}} {command}")
    for source in cone:
        master, pins = new["cells"][source]
        pairs = " ".join(f"{pin} [dict get $eco_nets {{{resolve(new, net)}}}]" for pin, net in pins.items())
        commands.append(f"add_cell {{{instance}/eco_{source.strip('_')}}} {master} {{{instance}/{near[source]}}} [list {pairs}]")
    commands.append("set released_nets {}")
    for target, root in roots.items():
        commands.append(f"lappend released_nets [[pin_term {{{instance}/{target}}}] getNet]")
        commands.append(f"move_pin {{{instance}/{target}}} [dict get $eco_nets {{{root}}}]")
    commands.append("foreach net $released_nets { remove_dead $net }")
    print(f"graft: {instance}: {len(registers)} registers, {len(cone)} cells, {len(leaves)} leaves "
          f"({sum(1 for kind, _ in leaves.values() if kind == 'register')} registers, "
          f"{sum(1 for kind, _ in leaves.values() if kind == 'input')} inputs, "
          f"{sum(1 for kind, _ in leaves.values() if kind == 'reuse')} released cells)")

with open(args.out, "w") as out:
    out.write("# Written by eco/graft.py from the patched and released synthesis netlists.\n")
    out.write("\n".join(commands) + "\n")

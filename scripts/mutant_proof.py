#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--files", nargs="+", default=["rtl/sync_2ff.sv", "rtl/lane_handover.sv"])
parser.add_argument("--top", default="lane_handover")
parser.add_argument("--line", type=int, default=98)
parser.add_argument("--memory", default="hold_count")
parser.add_argument("--index", type=int, default=1)
parser.add_argument("--bit", type=int, default=0)
parser.add_argument("--stuck", type=int, choices=(0, 1), default=0)
parser.add_argument("--name", default="mutant 8")
parser.add_argument("--time-limit", type=int, default=600)
parser.add_argument("--out", default="build/mutant_proof/mutant8")
arguments = parser.parse_args()
label = f"mutant_proof {arguments.name}"


def stop(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"yosys failed, see {log}: {(result.stderr or result.stdout).strip()[-300:]}")


if shutil.which("yosys") is None or shutil.which("sby") is None:
    stop("yosys or sby is not installed")
os.makedirs(arguments.out, exist_ok=True)
gold_json = os.path.join(arguments.out, "gold.json")

# ORIGINAL UNIT
# The RTL as Yosys reads it, processes flattened, as the mutant tool takes it.
yosys(f"read_slang --top {arguments.top} --ignore-timing --ignore-assertions {' '.join(arguments.files)}; "
      f"proc; flatten; opt_clean; write_json {gold_json}", os.path.join(arguments.out, "read.log"))
module = json.load(open(gold_json))["modules"][arguments.top]
cells = module["cells"]

# THE MUTATED CELL
# The compare at the given line whose A input is the memory word at the given index.
drivers = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = name
source_file = os.path.basename(arguments.files[-1])
found = []
for name, cell in cells.items():
    source = cell.get("attributes", {}).get("src", "")
    if cell["type"] != "$eq" or not re.search(rf"{re.escape(source_file)}:{arguments.line}\.", source):
        continue
    reads = {drivers.get(bit) for bit in cell["connections"]["A"]}
    if len(reads) != 1 or None in reads:
        continue
    read = cells[reads.pop()]
    address = read["connections"].get("ADDR", [])
    if (read["type"].startswith("$memrd") and read["parameters"].get("MEMID") == f"\\{arguments.memory}"
            and all(bit in ("0", "1") for bit in address)
            and int("".join(reversed(address)), 2) == arguments.index):
        found.append(name)
if len(found) != 1:
    stop(f"{len(found)} compares at {source_file}:{arguments.line} read {arguments.memory}[{arguments.index}], expected one")
cell_name = found[0]
width = len(cells[cell_name]["connections"]["A"])
if arguments.bit >= width:
    stop(f"pin A of {cell_name} has {width} bits")

# Output ports that the compare reaches, for the record.
readers = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "input":
            for bit in cell["connections"][port]:
                readers.setdefault(bit, []).append(name)
port_of = {bit: f"{port}[{position}]" for port, entry in module["ports"].items()
           if entry["direction"] == "output" for position, bit in enumerate(entry["bits"])}
reached = set()
frontier = list(cells[cell_name]["connections"]["Y"])
seen = set()
while frontier:
    bit = frontier.pop()
    if bit in seen:
        continue
    seen.add(bit)
    if bit in port_of:
        reached.add(port_of[bit])
    for reader in readers.get(bit, []):
        if cells[reader]["type"] in ("$dff", "$sdff", "$adff", "$dffe", "$sdffe", "$memwr_v2"):
            continue
        for port, direction in cells[reader].get("port_directions", {}).items():
            if direction == "output":
                frontier.extend(cells[reader]["connections"][port])
print(f"{label}: {cells[cell_name]['attributes']['src']}, Yosys's $eq {cell_name}, pin A bit {arguments.bit} of {width} "
      f"({arguments.memory}[{arguments.index}]) stuck at {arguments.stuck}, reaching {', '.join(sorted(reached)) or 'no output'}")

# MITER
# Both copies start from zeros, the mutant tool's start; inputs are free in every cycle.
mode = "const0" if arguments.stuck == 0 else "const1"
miter = os.path.join(arguments.out, "miter.il")
yosys(f"read_json {gold_json}; rename {arguments.top} gold; "
      f"read_json {gold_json}; rename {arguments.top} gate; "
      f"mutate -mode {mode} -module gate -cell {cell_name} -port \\A -portbit {arguments.bit}; "
      f"opt_clean; miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
      f"memory_map; opt_clean; setundef -zero -init; write_rtlil {miter}", os.path.join(arguments.out, "miter.log"))

# PROOF
work = os.path.join(arguments.out, "prove")
with open(os.path.join(arguments.out, "prove.sby"), "w") as handle:
    handle.write(f"[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_rtlil miter.il\nprep -top miter\n\n"
                 f"[files]\n{os.path.abspath(miter)}\n")
try:
    result = subprocess.run(["sby", "-f", "-d", work, os.path.join(arguments.out, "prove.sby")], capture_output=True,
                            text=True, timeout=arguments.time_limit)
except subprocess.TimeoutExpired:
    stop(f"no answer within {arguments.time_limit} s")
try:
    status = open(os.path.join(work, "status")).read().split()
except OSError:
    stop(f"sby left no status, exit {result.returncode}: {result.stdout.strip()[-300:]}")
if status[:1] == ["PASS"]:
    print(f"PASS {label}: equivalent to the original from a start of zeros (sby, abc pdr, {work})")
    sys.exit(0)
if status[:1] == ["FAIL"]:
    trace = os.path.join(work, "engine_0", "trace.vcd")
    print(f"FAIL {label}: not equivalent, sby finds an output that differs (trace {trace})")
    sys.exit(1)
stop(f"sby status {' '.join(status) or 'empty'}, see {work}/logfile.txt")

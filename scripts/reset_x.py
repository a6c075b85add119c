#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl", help="folder of the RTL files that designs/faenzal_pcs.json lists")
parser.add_argument("--cells", default="build/own_sim/cells.v")
parser.add_argument("--out", required=True)
parser.add_argument("--sequences", nargs="+", default=["power_up", "core_and_apb", "mbist", "handover"])
args = parser.parse_args()

TOP = "faenzal_pcs"

# DON'T-CARE OUTPUTS
# Outputs that doc/interface.rst defines only while their qualifier is high. Every other output
# of the top must be known at every checked cycle.
QUALIFIED = [
    (r"mac_rx_(data|datak|start_block|sync_header|os|status)_(\d)", "mac_rx_valid[{1}] === 1'b1"),
    (r"apb_prdata", "apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0"),
]

# ICARUS WORKAROUNDS
# Icarus 13 aborts elaboration (elab_expr.cc assertion) on a member select of a struct element
# of an unpacked array taken with a loop index. The copy reads the element into a variable
# first, which changes nothing else.
REWRITES = [
    ("tx_coder.sv",
     "pipe_active = pipe_active || token_pipe[i].active;",
     "begin token_t token; token = token_pipe[i]; pipe_active = pipe_active || token.active; end"),
]


def fail(message):
    print(f"FAIL reset_x: {message}")
    sys.exit(1)


design = json.load(open(f"designs/{TOP}.json"))
os.makedirs(f"{args.out}/rtl", exist_ok=True)
sources = []
for path in design["files"]:
    source = os.path.join(args.rtl, os.path.basename(path))
    if not os.path.exists(source):
        fail(f"{source} missing")
    copy = f"{args.out}/rtl/{os.path.basename(path)}"
    shutil.copyfile(source, copy)
    sources.append(copy)
for name, old, new in REWRITES:
    copy = f"{args.out}/rtl/{name}"
    text = open(copy).read()
    if old in text:
        open(copy, "w").write(text.replace(old, new))

# PORTS
# A port named NAME_<digit> becomes element <digit> of array NAME in the testbench.
header = re.search(rf"module {TOP}\s*\((.*?)\);", open(f"{args.out}/rtl/{TOP}.sv").read(), re.S)
if header is None:
    fail(f"no module {TOP}")
ports = re.findall(r"(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", header.group(1))
arrays = {}
for direction, width, name in ports:
    match = re.fullmatch(r"(\w+?)_(\d)", name)
    if match:
        arrays.setdefault(match.group(1), (direction, width, []))[2].append(int(match.group(2)))


def signal(name):
    match = re.fullmatch(r"(\w+?)_(\d)", name)
    if match and match.group(1) in arrays:
        return f"{match.group(1)}[{match.group(2)}]"
    return name


lines = []
for base, (direction, width, indices) in arrays.items():
    lines.append(f"  logic {width} {base} [{max(indices) + 1}];")
for direction, width, name in ports:
    if signal(name) == name:
        lines.append(f"  logic {width} {name};")
lines.append(f"\n  {TOP} dut (")
lines.append(",\n".join(f"    .{name}({signal(name)})" for direction, width, name in ports))
lines.append("  );\n")

lines.append("  task automatic check_outputs(string when);")
checked = 0
for direction, width, name in ports:
    if direction != "output":
        continue
    condition = "1'b1"
    for pattern, qualifier in QUALIFIED:
        match = re.fullmatch(pattern, name)
        if match:
            condition = qualifier.format(*match.groups())
    value = signal(name)
    lines.append(f"    if (({condition}) && $isunknown({value}))")
    lines.append(f"      unknown_output(when, \"{name}\", $countbits({value}, 1'bx, 1'bz), $sformatf(\"%b\", {value}));")
    checked += 1
lines.append("  endtask")
with open(f"{args.out}/reset_x_dut.svh", "w") as out:
    out.write("\n".join(lines) + "\n")
exempt = [name for direction, width, name in ports if direction == "output"
          and any(re.fullmatch(pattern, name) for pattern, qualifier in QUALIFIED)]
print(f"reset_x: {checked} outputs of {TOP}, {len(exempt)} of them don't-care while their qualifier is low")

# SIMULATION
if not os.path.exists(args.cells):
    fail(f"{args.cells} missing")
program = f"{args.out}/reset_x.vvp"
compile_log = f"{args.out}/compile.log"
files = ["tb/sram_activity_pkg.sv"] + sorted(f"macros/{name}" for name in os.listdir("macros")) + [args.cells] \
    + sources + ["tests/reset_x_tb.sv"]
with open(compile_log, "w") as log:
    status = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "reset_x_tb", "-I", args.out] + files,
                            stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    print("\n".join(line for line in open(compile_log).read().splitlines() if "sorry: constant selects" not in line)[-3000:])
    fail(f"iverilog failed, see {compile_log}")

failed = 0
for sequence in args.sequences:
    result = subprocess.run(["vvp", "-n", program, f"+sequence={sequence}"], capture_output=True, text=True)
    with open(f"{args.out}/{sequence}.log", "w") as log:
        log.write(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    failures = [line for line in verdicts if line.startswith("FAIL")]
    print("\n".join([line for line in verdicts if line.startswith("PASS")] + failures[:20]))
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more FAIL lines in {args.out}/{sequence}.log")
    if "VVP ERROR" in result.stdout + result.stderr:
        print(f"FAIL reset_x {sequence}: the simulator reported an error, see {args.out}/{sequence}.log")
        failed += 1
    elif result.returncode != 0 or failures or not verdicts:
        failed += 1
if failed:
    fail(f"{failed} of {len(args.sequences)} reset sequences leave a control output unknown")
print(f"PASS reset_x: {len(args.sequences)} reset sequences, no unknown control output of {TOP}")

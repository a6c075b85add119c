#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["pcs_port", "faenzal_pcs"])
parser.add_argument("--build", default="build")
parser.add_argument("--netlist", help="the level's netlist, in place of BUILD/LEVEL/final.v")
parser.add_argument("--cells", default="build/own_sim/cells.v")
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

PARTITION_PORTS = 4
PARTITION_CHAINS = 16
CLOCK_PORTS = re.compile(r"core_clk|apb_pclk|phy_rx_clk_\d+")
RESET_PORTS = re.compile(r"core_rst_n|apb_presetn|phy_rx_rst_n_\d+")
MODE_VALUES = {"scan_mode": "1'b1", "scan_en": "1'b1", "mbist_mode": "1'b0"}


def fail(message):
    print(f"FAIL scan_shift {args.level}: {message}")
    sys.exit(1)


def read_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in {netlist}")
    return re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(1), re.M)


def verilog_name(name):
    return name if re.fullmatch(r"\w+", name) else "\\" + name + " "


def read_chains(path, offset=0, lanes=None, instance=None):
    chains = []
    for line in open(path):
        fields = line.split(maxsplit=3)
        if len(fields) < 4:
            continue
        bit_index, clock, length = int(fields[0]), fields[1], int(fields[2])
        last = re.findall(r"\{[^}]*\}|\S+", fields[3])[-1].strip("{}").replace("\\", "")
        tail = "dut." + (f"{instance}." if instance else "") + verilog_name(last) + ".QN"
        if lanes is not None:
            lane = re.fullmatch(r"phy_rx_clk_(\d)", clock)
            if lane:
                clock = f"phy_rx_clk_{lanes[int(lane.group(1))]}"
        chains.append((bit_index + offset, clock, length, tail))
    return chains


# NETLISTS AND CHAINS
# At the top each partition's chains take scan bits 16p to 16p+15, with its lanes renumbered.
partition_netlist = f"{args.build}/pcs_port/final.v"
partition_chains = f"{args.build}/pcs_port/scan_chains.txt"
if args.level == "pcs_port":
    netlists = [args.netlist or partition_netlist]
    chains = read_chains(partition_chains) if os.path.exists(partition_chains) else None
else:
    top_chains = f"{args.build}/faenzal_pcs/scan_chains.txt"
    netlists = [args.netlist or f"{args.build}/faenzal_pcs/final.v", partition_netlist]
    chains = None
    if os.path.exists(top_chains) and os.path.exists(partition_chains):
        chains = read_chains(top_chains)
        for port in range(PARTITION_PORTS):
            chains += read_chains(partition_chains, PARTITION_CHAINS * port, [2 * port, 2 * port + 1], f"u_port{port}")
for path in netlists:
    if not os.path.exists(path):
        fail(f"{path} missing")
if chains is None:
    fail("scan_chains.txt missing")
if not os.path.exists(args.cells):
    fail(f"{args.cells} missing")

ports = read_ports(netlists[0], args.level)
scan_width = [int(width[1:].split(":")[0]) + 1 for direction, width, name in ports if name == "scan_in"]
if not scan_width:
    fail("no scan_in port")
scan_width = scan_width[0]
longest = max(chain[2] for chain in chains)
if len({chain[0] for chain in chains}) != len(chains):
    fail("a scan bit is listed twice")

# SCAN OUTPUT DRIVERS
# Each scan_out bit must have one driver in the level's netlist. A tie left on a port bit
# beside the chain's buffer shows in simulation only as X on the ones of the pattern.
level_text = open(netlists[0]).read()
drivers = {}
for instance, bit_index in re.findall(r"^\s*\S+\s+(\S+)\s*\([^;]*?\.\w+\(scan_out\[(\d+)\]\)", level_text, re.M | re.S):
    drivers.setdefault(int(bit_index), []).append(instance)
for bit_index in re.findall(r"^\s*assign\s+scan_out\[(\d+)\]\s*=", level_text, re.M):
    drivers.setdefault(int(bit_index), []).append("assign")
shared = {bit_index: names for bit_index, names in drivers.items() if len(names) > 1}
for bit_index, names in sorted(shared.items()):
    print(f"FAIL scan_shift {args.level} scan_out[{bit_index}]: {len(names)} drivers ({', '.join(names)})")

# DESIGN HOOKUP
os.makedirs(args.out, exist_ok=True)
lines = []
connections = []
for direction, width, name in ports:
    connections.append(f"    .{name}({name})")
    if name in ("scan_in", "scan_out"):
        continue
    if direction == "output":
        lines.append(f"  wire {width} {name};")
    elif CLOCK_PORTS.fullmatch(name):
        lines.append(f"  wire {name} = shift_clock;")
    elif RESET_PORTS.fullmatch(name):
        lines.append(f"  wire {name} = 1'b1;")
    elif name in MODE_VALUES:
        lines.append(f"  wire {name} = {MODE_VALUES[name]};")
    else:
        lines.append(f"  wire {width} {name} = 'x;")
lines.append(f"\n  {args.level} dut (")
lines.append(",\n".join(connections))
lines.append("  );\n")
lines.append("  // LAST FLOP OF EACH CHAIN")
for bit_index, clock, length, tail in chains:
    lines.append(f"  assign chain_tail[{bit_index}] = {tail};")
with open(f"{args.out}/scan_dut.svh", "w") as out:
    out.write("\n".join(lines) + "\n")
with open(f"{args.out}/chains.txt", "w") as out:
    for bit_index, clock, length, tail in sorted(chains):
        out.write(f"{bit_index} {clock} {length}\n")

# SIMULATION
sources = ["tb/sram_activity_pkg.sv", "macros/fakeram7_256x32.v", "macros/fakeregfile_32x46.v",
           "macros/fakeram_256x64.v", args.cells] + netlists + ["tests/scan_shift_tb.sv"]
program = f"{args.out}/scan_shift.vvp"
compile_log = f"{args.out}/compile.log"
with open(compile_log, "w") as log:
    status = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", "-I", args.out,
                             f"-Pscan_shift_tb.WIDTH={scan_width}", f"-Pscan_shift_tb.CYCLES={longest + 64}"]
                            + sources, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    print(open(compile_log).read()[-3000:])
    fail(f"iverilog failed, see {compile_log}")
result = subprocess.run(["vvp", "-n", program, f"+chains={args.out}/chains.txt", f"+level={args.level}",
                         f"+seed={args.seed}"], capture_output=True, text=True)
with open(f"{args.out}/scan_shift.log", "w") as log:
    log.write(result.stdout + result.stderr)
verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
print("\n".join(verdicts))
passed = sum(line.startswith("PASS") for line in verdicts)
failed = sum(line.startswith("FAIL") for line in verdicts)
if "VVP ERROR" in result.stdout + result.stderr:
    fail(f"the simulator reported an error, see {args.out}/scan_shift.log")
if shared:
    fail(f"{len(shared)} scan outputs with more than one driver; {passed} of {len(chains)} chains pass, see {args.out}/scan_shift.log")
if result.returncode != 0 or failed or passed != len(chains):
    fail(f"{passed} of {len(chains)} chains pass (vvp status {result.returncode}), see {args.out}/scan_shift.log")
print(f"PASS scan_shift {args.level}: all {len(chains)} chains shift, longest {longest} flops")

#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["pcs_port", "faenzal_pcs"])
parser.add_argument("--build", default="build")
parser.add_argument("--out", required=True)
parser.add_argument("--activity", nargs=3, required=True, metavar=("IDLE", "PARTIAL", "WORKLOAD"),
                    help="toggle counts of the idle, partial and workload windows")
parser.add_argument("--logs", nargs=3, metavar=("IDLE", "PARTIAL", "WORKLOAD"), help="the runs' logs")
parser.add_argument("--cycles", type=int, required=True, help="core cycles in each window")
parser.add_argument("--idle-limit", type=float, required=True)
parser.add_argument("--partial-limit", type=float, required=True)
args = parser.parse_args()

RUNS = ["idle", "partial", "workload"]
CORE_PERIOD_PS = 1000.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


def fail(message):
    print(f"FAIL power_ratios {args.level}: {message}")
    sys.exit(1)


# TOGGLE COUNTS
# Each cell prints one line when the window closes: its instance path, then each pin with the
# number of changes it saw in the window.
PARTITIONS = 4


def read_toggles(path):
    toggles = {}
    for line in open(path):
        tokens = line.split()[1:]
        pairs = []
        while len(tokens) > 2 and tokens[-1].isdigit():
            pairs.append((tokens[-2], int(tokens[-1])))
            tokens = tokens[:-2]
        instance = " ".join(tokens).replace("\\", "").strip()
        if ".dut." not in instance:
            continue
        below = instance.split(".dut.", 1)[1].split(".")
        for pin, count in pairs:
            toggles["/".join(below + [pin])] = count
    return toggles


def tcl_name(name):
    return re.sub(r"([\[\]\\{}$\" ])", r"\\\1", name)


def activity_script(toggles, scope, path):
    # Pins of equal density share one command; density is in transitions per picosecond.
    window_ps = args.cycles * CORE_PERIOD_PS
    by_density = collections.defaultdict(list)
    for pin, count in toggles.items():
        if scope:
            if not pin.startswith(scope + "/"):
                continue
            pin = pin[len(scope) + 1:]
        by_density[f"{count / window_ps:.9g}"].append(pin)
    with open(path, "w") as out:
        for density, pins in sorted(by_density.items()):
            for first in range(0, len(pins), 2000):
                names = " ".join(tcl_name(pin) for pin in pins[first:first + 2000])
                out.write(f"set_power_activity -pins [get_pins {{{names}}}] -density {density} -duty 0.5\n")
    return sum(len(pins) for pins in by_density.values())


# RUNS
# A window that did not close, or a testbench error on the design's function, leaves no valid
# activity. Two kinds of error are expected on a netlist and set aside: scan_out, which the
# RTL ties low and the netlist drives from its chains, and outputs judged in the first
# cycles, before the reset synchronizers have released the flops' synchronous resets.
PRE_RESET_CYCLES = 4
bench_failures = []
for run, path in zip(RUNS, args.logs or []):
    text = open(path).read() if os.path.exists(path) else ""
    window = re.search(r"^ACTIVITY window open at ([\d.]+) ns.*\n(?:.*\n)*?ACTIVITY window closed at ([\d.]+) ns", text, re.M)
    if window is None:
        fail(f"the {run} run's window did not open and close, see {path}")
    verdict = re.findall(r"^BENCH (?:PASS|FAIL.*)$", text, re.M)
    errors = re.findall(r"^\[[\d.]+ ns, cycle (\d+)\] ERROR (.*)$", text, re.M)
    scan_errors = sum(1 for cycle, message in errors if message.startswith("scan_out is"))
    early_errors = sum(1 for cycle, message in errors if int(cycle) <= PRE_RESET_CYCLES and not message.startswith("scan_out is"))
    other_errors = len(errors) - scan_errors - early_errors
    print(f"activity {args.level} {run}: window {window.group(1)} to {window.group(2)} ns, "
          f"{verdict[-1] if verdict else 'no bench verdict'}; {scan_errors} errors on scan_out, "
          f"{early_errors} before reset, {other_errors} others")
    if not verdict or "further errors are counted only" in text or other_errors \
            or (verdict[-1] != "BENCH PASS" and not errors):
        bench_failures.append(run)

# ACTIVITY FILES FOR THE TIMER
# The partition is reported once for each of its four instances, the top as a whole.
scopes = [f"u_port{port}" for port in range(PARTITIONS)] if args.level == "pcs_port" else [""]
os.makedirs(args.out, exist_ok=True)
jobs = []
for run, path in zip(RUNS, args.activity):
    if not os.path.exists(path):
        fail(f"{run} activity {path} missing")
    toggles = read_toggles(path)
    for scope in scopes:
        script = f"{args.out}/{run}_{scope or 'top'}.tcl"
        pins = activity_script(toggles, scope, script)
        if pins == 0:
            fail(f"{run} activity {path} holds no pin of {scope or 'the top'}")
        jobs.append((run, scope or "top", script, pins))

driver = f"{args.out}/power.tcl"
with open(driver, "w") as out:
    out.write("source scripts/standard_cell_power.tcl\n")
    for run, scope, script, pins in jobs:
        out.write(f"puts \"POWER {run} {scope} {pins}\"\n")
        out.write(f"source {script}\n")
        out.write("report_power -digits 6\n")
log = f"{args.out}/power.log"
with open(log, "w") as output:
    status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", driver], stdout=output, stderr=subprocess.STDOUT,
                            env=dict(os.environ, LEVEL=args.level, BUILD=args.build)).returncode
if status != 0:
    fail(f"sta exited with {status}, see {log}")

# STANDARD-CELL POWER
power = collections.defaultdict(float)
by_scope = collections.defaultdict(float)
current = None
for line in open(log):
    header = re.match(r"POWER (\w+) (\w+) (\d+)", line)
    if header:
        current = header.group(1)
        scope = header.group(2)
        continue
    fields = line.split()
    if current and fields and fields[0] in GROUPS[:3] and len(fields) >= 5:
        power[current] += float(fields[4])
        by_scope[(current, scope)] += float(fields[4])
for run in RUNS:
    if power[run] <= 0.0:
        fail(f"no standard-cell power read for {run}, see {log}")

where = "the four pcs_port instances" if args.level == "pcs_port" else "faenzal_pcs with its partitions"
for run in RUNS:
    parts = ", ".join(f"{scope} {by_scope[(run, scope)] * 1e3:.3f}" for scope in [job[1] for job in jobs if job[0] == run])
    print(f"power {args.level} {run}: {power[run] * 1e3:.3f} mW standard cells ({parts}), {where}, typical corner, {args.cycles} cycles")
failed = False
for run, limit in [("idle", args.idle_limit), ("partial", args.partial_limit)]:
    ratio = power[run] / power["workload"]
    verdict = "PASS" if ratio <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} power_ratios {args.level} {run}/full: {ratio * 100:.1f}% (limit {limit * 100:.0f}%)")
for run in bench_failures:
    print(f"FAIL power_ratios {args.level}: the testbench failed the {run} run on the netlist")
sys.exit(1 if failed or bench_failures else 0)

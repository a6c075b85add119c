#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["pcs_port", "faenzal_pcs"])
parser.add_argument("--build", default="build")
parser.add_argument("--netlist", help="partition netlist that was simulated, the final one by default")
parser.add_argument("--cells", default="build/own_sim/cells.v")
parser.add_argument("--out", required=True)
parser.add_argument("--activity", nargs=3, required=True, metavar=("IDLE", "PARTIAL", "WORKLOAD"),
                    help="SAIF files of the idle, partial and workload windows")
parser.add_argument("--logs", nargs=3, required=True, metavar=("IDLE", "PARTIAL", "WORKLOAD"), help="the runs' logs")
parser.add_argument("--lane-reset-activity", nargs=2, metavar=("IDLE", "PARTIAL"),
                    help="SAIF files of the idle and partial windows with the L1.2 lanes' PHY resets held")
parser.add_argument("--lane-reset-logs", nargs=2, metavar=("IDLE", "PARTIAL"))
parser.add_argument("--cycles", type=int, required=True, help="core cycles in each window")
parser.add_argument("--idle-limit", type=float, required=True)
parser.add_argument("--partial-limit", type=float, required=True)
parser.add_argument("--json", help="every figure of the measurement, for the power report")
args = parser.parse_args()

RUNS = ["idle", "partial", "workload"]
activity_files = list(args.activity)
log_files = list(args.logs)
if bool(args.lane_reset_activity) != bool(args.lane_reset_logs):
    parser.error("--lane-reset-activity and --lane-reset-logs go together")
if args.lane_reset_activity:
    RUNS += ["idle_cdr", "partial_cdr"]
    activity_files += args.lane_reset_activity
    log_files += args.lane_reset_logs
BASE = {"idle": "idle", "partial": "partial", "workload": "workload", "idle_cdr": "idle", "partial_cdr": "partial"}
LIMITS = {"idle": args.idle_limit, "partial": args.partial_limit}
PARTITIONS = 4
CORE_PERIOD_NS = 1.0
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"FAIL power_ratios {args.level}: {message}")
    sys.exit(1)


# RUNS
# A window that did not open and close, or a testbench error on the design's function, leaves
# no valid activity. Two kinds of error are expected on a netlist and set aside: scan_out,
# which the RTL ties low and the netlist drives from its chains, and outputs judged in the
# first cycles, before the reset synchronizers have released the flops' synchronous resets.
# The partial run's closing check that no lane of a port in L1.2 moved words counts from
# time 0, so it is set aside when those lanes were quiet through the window.
PRE_RESET_CYCLES = 4
QUIET_LANES = {"idle": range(0, 8), "partial": range(2, 8), "workload": range(0)}
L1_2_PORTS = {"idle": [0, 1, 2, 3], "partial": [1, 2, 3], "workload": []}
windows = {}
bench_failures = []
run_figures = {}
for run, path in zip(RUNS, log_files):
    base = BASE[run]
    text = open(path).read() if os.path.exists(path) else ""
    opened = re.search(r"^ACTIVITY window open at ([\d.]+) ns", text, re.M)
    closed = re.search(r"^ACTIVITY window closed at ([\d.]+) ns, cycle \d+, (\d+) cycles", text, re.M)
    if opened is None or closed is None or int(closed.group(2)) != args.cycles:
        fail(f"the {run} run's window of {args.cycles} cycles did not open and close, see {path}")
    windows[run] = (float(opened.group(1)), float(closed.group(1)))
    moved = {int(lane): (int(tx), int(rx)) for lane, tx, rx in
             re.findall(r"^ACTIVITY lane (\d+): (\d+) transmit and (\d+) receive words", text, re.M)}
    loud = [lane for lane in QUIET_LANES[base] if moved.get(lane, (1, 1)) != (0, 0)]
    silent = [lane for lane in range(8) if lane not in QUIET_LANES[base] and 0 in moved.get(lane, (0, 0))]
    verdict = re.findall(r"^BENCH (?:PASS|FAIL.*)$", text, re.M)
    errors = re.findall(r"^\[[\d.]+ ns, cycle (\d+)\] ERROR (.*)$", text, re.M)
    kinds = collections.Counter()
    for cycle, message in errors:
        if message.startswith("scan_out is"):
            kinds["scan_out"] += 1
        elif int(cycle) <= PRE_RESET_CYCLES:
            kinds["before reset"] += 1
        elif base == "partial" and re.match(r"lane [2-7] of a port in L1\.2 moved words", message) and not loud:
            kinds["quiet lanes counted from time 0"] += 1
        else:
            kinds["others"] += 1
    print(f"activity {args.level} {run}: window {windows[run][0]:.1f} to {windows[run][1]:.1f} ns, "
          f"{verdict[-1] if verdict else 'no bench verdict'}; errors: "
          + ", ".join(f"{kinds[kind]} {kind}" for kind in
                      ["scan_out", "before reset", "quiet lanes counted from time 0", "others"]))
    if loud:
        print(f"FAIL power_ratios {args.level}: lanes {loud} moved words in the {run} window")
    if silent:
        print(f"FAIL power_ratios {args.level}: lanes {silent} moved no words in the {run} window")

    # Port states, equalization and APB traffic in the window, as the run defines them. The
    # idle runs have APB quiet, and only full load equalizes.
    ports = {int(port): (int(l1_2), int(requests), int(responses)) for port, l1_2, requests, responses in
             re.findall(r"^ACTIVITY port (\d+): (\d+) cycles in L1\.2, (\d+) with an equalization request, "
                        r"(\d+) with a response", text, re.M)}
    apb = re.search(r"^ACTIVITY APB: (\d+) transfers", text, re.M)
    if sorted(ports) != [0, 1, 2, 3] or apb is None:
        fail(f"the {run} run's log gives no port states or APB transfers, see {path}")
    misplaced = [port for port in range(4) if ports[port][0] != (args.cycles if port in L1_2_PORTS[base] else 0)]
    requests = sum(ports[port][1] for port in range(4))
    condition = []
    if misplaced:
        condition.append(f"ports {misplaced} not in L1.2 exactly as the run defines")
    if base == "workload" and ports[0][1] == 0:
        condition.append("port 0 sent no equalization request")
    if base != "workload" and requests:
        condition.append(f"{requests} cycles with an equalization request")
    if base == "idle" and int(apb.group(1)):
        condition.append(f"{apb.group(1)} APB transfers")
    held = sorted(int(lane) for lane in re.findall(r"^ACTIVITY lane (\d+): phy_rx_rst_n asserted at cycle", text, re.M))
    released = sorted(int(lane) for lane in re.findall(r"^ACTIVITY lane (\d+): phy_rx_rst_n released at cycle", text, re.M))
    expected_held = list(QUIET_LANES[base]) if run.endswith("_cdr") else []
    if held != expected_held or released != expected_held:
        condition.append(f"phy_rx_rst_n held on lanes {held} and released on {released}, not on {expected_held}")
    for message in condition:
        print(f"FAIL power_ratios {args.level}: the {run} window does not match its definition: {message}")
    run_figures[run] = {"log": path, "window_ns": list(windows[run]), "bench": verdict[-1] if verdict else None,
                        "errors": dict(kinds), "words": {str(lane): list(moved.get(lane, (0, 0))) for lane in range(8)},
                        "ports": {str(port): dict(zip(["l1_2_cycles", "request_cycles", "response_cycles"], ports[port]))
                                  for port in range(4)},
                        "apb_transfers": int(apb.group(1)), "lane_resets_held": held}
    if not verdict or "further errors are counted only" in text or kinds["others"] or loud or silent \
            or condition or (verdict[-1] != "BENCH PASS" and not errors):
        bench_failures.append(run)


def escaped(name):
    return re.sub(r"([/\[\]\\*?])", r"\\\1", name)


# NET LOADS AND DRIVERS
# Only cell pins of the cells' Liberty views are annotated, each with the activity of its net.
cell_pins = {}
for name, ports in re.findall(r"^module (\w+)\s*\(([^)]*)\)", open(args.cells).read(), re.M):
    cell_pins[name] = set(re.findall(r"\w+", ports))
partition_netlist = args.netlist or f"{args.build}/pcs_port/final.v"
netlists = {"pcs_port": partition_netlist}
if args.level == "faenzal_pcs":
    netlists["faenzal_pcs"] = f"{args.build}/faenzal_pcs/final.v"
net_pins = {}
for module, path in netlists.items():
    if not os.path.exists(path):
        fail(f"netlist {path} missing")
    text = open(path).read()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
    if body is None:
        fail(f"{path} holds no module {module}")
    pins = collections.defaultdict(list)
    for cell, instance, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(1), re.M | re.S):
        if cell not in cell_pins:
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)", connections):
            if pin in cell_pins[cell]:
                pins[net.lstrip("\\")].append(escaped(instance.lstrip("\\")) + "/" + pin)
    net_pins[module] = pins


# SAIF ACTIVITY
# The dump opens with the window, so toggle counts and high times cover the window alone, but
# DURATION counts from time 0 and ends at the last change the dump saw. The dump also counts a
# toggle for every bit that is high when it opens, so a net high through the whole window is
# given no toggle.
def read_saif(path, window):
    timescale = None
    stack = []
    nets = collections.defaultdict(dict)
    net_line = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(TIMESCALE"):
            number, unit = re.match(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", stripped).groups()
            timescale = int(number) * UNITS[unit]
        elif stripped.startswith("(DURATION"):
            duration = int(re.search(r"\d+", stripped).group())
        elif stripped.startswith("(INSTANCE "):
            stack.append(stripped[len("(INSTANCE "):])
        elif stripped == "(NET":
            stack.append(None)
        elif stripped == ")":
            if stack:
                stack.pop()
        else:
            match = net_line.match(line)
            if match and len(stack) >= 3 and stack[:2] == ["faenzal_tb", "dut"] and stack[-1] is None:
                nets[tuple(stack[2:-1])][match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(2)))
    if timescale is None:
        fail(f"{path} is not a complete SAIF file")
    close_ns = duration * timescale * 1e9
    if not window[1] - CORE_PERIOD_NS <= close_ns <= window[1]:
        fail(f"{path} ends at {close_ns:.3f} ns, the window at {window[1]:.3f} ns")
    return nets, timescale, duration - round(window[0] * 1e-9 / timescale)


def activity_script(nets, timescale, window_units, scope, path):
    # Pins of equal density and duty share one command; density is in transitions per
    # picosecond, the library's time unit.
    window_ps = window_units * timescale * 1e12
    if scope:
        sources = [(nets.get((scope,), {}), net_pins["pcs_port"], "")]
    else:
        sources = [(nets.get((), {}), net_pins["faenzal_pcs"], "")]
        sources += [(nets.get((f"u_port{port}",), {}), net_pins["pcs_port"], f"u_port{port}/") for port in range(PARTITIONS)]
    by_activity = collections.defaultdict(list)
    unknown = 0
    for activity, pins, prefix in sources:
        for net, names in pins.items():
            if net not in activity:
                unknown += len(names)
                continue
            toggles, high = activity[net]
            if high >= window_units:
                toggles = 0
            key = (f"{toggles / window_ps:.6g}", f"{min(1.0, high / window_units):.2f}")
            by_activity[key] += [prefix + name for name in names]
    with open(path, "w") as out:
        for (density, duty), names in sorted(by_activity.items()):
            for first in range(0, len(names), 2000):
                out.write(f"set_power_activity -pins [get_pins {{{' '.join(names[first:first + 2000])}}}] "
                          f"-density {density} -duty {duty}\n")
    return sum(len(names) for names in by_activity.values()), unknown


# ACTIVITY FILES FOR THE TIMER
# The partition is reported once for each of its four instances, the top as a whole.
scopes = [f"u_port{port}" for port in range(PARTITIONS)] if args.level == "pcs_port" else [""]
os.makedirs(args.out, exist_ok=True)
jobs = []
for run, path in zip(RUNS, activity_files):
    if not os.path.exists(path):
        fail(f"{run} activity {path} missing")
    nets, timescale, window_units = read_saif(path, windows[run])
    for scope in scopes:
        script = f"{args.out}/{run}_{scope or 'top'}.tcl"
        count, unknown = activity_script(nets, timescale, window_units, scope, script)
        if count == 0 or unknown:
            fail(f"{run} activity {path} gives {count} cell pins of {scope or 'the top'} their activity, "
                 f"{unknown} pins are on nets it does not hold")
        jobs.append((run, scope or "top", script, count))

driver = f"{args.out}/power.tcl"
with open(driver, "w") as out:
    out.write("source scripts/standard_cell_power.tcl\n")
    for run, scope, script, count in jobs:
        out.write(f"puts \"POWER {run} {scope} {count}\"\n")
        out.write(f"source {script}\n")
        out.write("report_power -digits 6\n")
        out.write("report_power_by_level\n")
log = f"{args.out}/power.log"
with open(log, "w") as output:
    status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", driver], stdout=output, stderr=subprocess.STDOUT,
                            env=dict(os.environ, LEVEL=args.level, BUILD=args.build,
                                     PARTITION_NETLIST=partition_netlist)).returncode
if status != 0:
    fail(f"sta exited with {status}, see {log}")
missing = sum(1 for line in open(log) if "not found" in line)
if missing:
    fail(f"{missing} annotated pins not found in the netlist, see {log}")

# STANDARD-CELL POWER
# The report's groups and the sums by level must agree, so that no cell is left out of a level
# or put in another group. The report adds up its groups in single precision, which at the top
# leaves them a few parts in 10,000 from the sums by level.
power = collections.defaultdict(float)
by_scope = collections.defaultdict(float)
groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
levels = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
current = None
for line in open(log):
    header = re.match(r"POWER (\w+) (\w+) (\d+)", line)
    if header:
        current, scope = header.group(1), header.group(2)
        continue
    fields = line.split()
    if current and fields and fields[0] in STANDARD_CELL_GROUPS + ["Macro"] and len(fields) >= 5:
        groups[(current, fields[0])] = [value + float(field) for value, field in zip(groups[(current, fields[0])], fields[1:4])]
        if fields[0] != "Macro":
            power[current] += float(fields[4])
            by_scope[(current, scope)] += float(fields[4])
    if current and fields and fields[0] == "LEVEL" and len(fields) == 6:
        level_scope = scope if args.level == "pcs_port" else fields[1]
        key = (current, level_scope, fields[2])
        levels[key] = [value + float(field) for value, field in zip(levels[key], fields[3:6])]
for run in RUNS:
    if power[run] <= 0.0:
        fail(f"no standard-cell power read for {run}, see {log}")
    for group in STANDARD_CELL_GROUPS + ["Macro"]:
        summed = [sum(levels[key][part] for key in levels if key[0] == run and key[2] == group) for part in range(3)]
        if any(abs(a - b) > 1e-3 * max(abs(b), 1e-6) for a, b in zip(summed, groups[(run, group)])):
            fail(f"{run}: the levels' {group} power {summed} differs from the report's {groups[(run, group)]}, see {log}")

final_netlist = os.path.normpath(partition_netlist) == os.path.normpath(f"{args.build}/pcs_port/final.v")
source = "final netlist" if final_netlist else f"{partition_netlist}, not the final netlist"
where = f"the four pcs_port instances, {source}" if args.level == "pcs_port" else f"faenzal_pcs with its partitions, {source}"
for run in RUNS:
    parts = ", ".join(f"{scope} {by_scope[(run, scope)] * 1e3:.3f}" for job_run, scope, script, count in jobs if job_run == run)
    print(f"power {args.level} {run}: {power[run] * 1e3:.3f} mW standard cells ({parts}), {where}, "
          f"typical corner, {args.cycles} cycles")
failed = False
ratios = {}
for run in RUNS:
    if run == "workload":
        continue
    limit = LIMITS[BASE[run]]
    ratios[run] = power[run] / power["workload"]
    verdict = "PASS" if ratios[run] <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} power_ratios {args.level} {run}/full: {ratios[run] * 100:.1f}% (limit {limit * 100:.0f}%)")
for run in bench_failures:
    print(f"FAIL power_ratios {args.level}: the {run} run's activity is not valid on the netlist")


# FIGURES FOR THE REPORT
# Powers in mW. By level and group: clock, sequential and combinational are the internal and
# switching power of their cells, and leakage is that of all three; macros are apart.
def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


if args.json:
    scopes_seen = sorted({key[1] for key in levels})
    figures = {"level": args.level, "cycles": args.cycles, "netlists": {path: digest(path) for path in netlists.values()},
               "partition_netlist_final": final_netlist, "limits": LIMITS, "runs": {}}
    for run in RUNS:
        by_level = {}
        for level_scope in scopes_seen:
            part = {group: levels[(run, level_scope, group)] for group in STANDARD_CELL_GROUPS + ["Macro"]}
            by_level[level_scope] = {
                "clock": (part["Clock"][0] + part["Clock"][1]) * 1e3,
                "sequential": (part["Sequential"][0] + part["Sequential"][1]) * 1e3,
                "combinational": (part["Combinational"][0] + part["Combinational"][1]) * 1e3,
                "leakage": sum(part[group][2] for group in STANDARD_CELL_GROUPS) * 1e3,
                "standard_cells": sum(sum(part[group]) for group in STANDARD_CELL_GROUPS) * 1e3,
                "macros": sum(part["Macro"]) * 1e3}
        figures["runs"][run] = dict(run_figures[run], activity=activity_files[RUNS.index(run)],
                                    standard_cells_mw=power[run] * 1e3, by_level=by_level,
                                    ratio=ratios.get(run), valid=run not in bench_failures)
    with open(args.json, "w") as out:
        json.dump(figures, out, indent=1, sort_keys=True)
sys.exit(1 if failed or bench_failures else 0)

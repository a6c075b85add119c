#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="figures of the top's activity runs, from power_ratios.py --json")
parser.add_argument("--build", default="build")
parser.add_argument("--signoff", default="build/signoff_runs", help="folder of the last sign-off runs of both levels")
parser.add_argument("--config-suffix", default="", help="of the sign-off configurations' names, _eco for the ECO's")
parser.add_argument("--bench", default="tb/faenzal_tb.sv", help="the bench that the sign-off runs read")
parser.add_argument("--doc", default="doc/power.rst")
parser.add_argument("--databases", default="", help="name of the databases measured, as the run records give it")
parser.add_argument("--run", default="unnamed run", help="name of the run that writes these tables, as the run records give it")
parser.add_argument("--release", action="store_true", help="refuse an unnamed run, unnamed databases or a checkout with changes")
parser.add_argument("--load-scale", type=float, default=1.25, help="load of the IR target, in times full load")
parser.add_argument("--ir-limit", type=float, default=3.0, help="static drop per rail at that load, in % of the supply")
args = parser.parse_args()

LEVELS = ["pcs_port", "faenzal_pcs"]
RAILS = ["VDD", "VSS"]
PORTS = [f"u_port{port}" for port in range(4)]
RUN_NAMES = {"idle": "idle", "partial": "partial", "workload": "full load",
             "idle_cdr": "idle, lane resets held", "partial_cdr": "partial, lane resets held"}
SRAM_RUNS = ["idle", "partial", "idle_cdr", "partial_cdr"]
MEMORIES = {"fakeram7_256x32": "template", "fakeregfile_32x46": "elastic buffer", "fakeram_256x64": "equalization log"}
BEGIN = ".. power-report begin"
END = ".. power-report end"
failures = []


def fail(message):
    print(f"FAIL power_report: {message}")
    sys.exit(1)


def miss(message):
    print(f"FAIL power_report: {message}")
    failures.append(message)


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


# Two runs that give the same layout can write databases that differ byte for byte, although
# write_db stores no date or path, so a layout is named by its netlist and parasitics instead.
# OpenRCX writes the time of extraction into the SPEF header, and that one line is left out.
SPEF_BODY = (b"*NAME_MAP", b"*POWER_NETS", b"*GROUND_NETS", b"*PORTS", b"*PHYSICAL_PORTS", b"*DEFINE", b"*PDEFINE",
             b"*VARIATION_PARAMETERS", b"*D_NET", b"*R_NET", b"*D_PNET", b"*R_PNET")


def layout_digest(netlist, spef):
    sha = hashlib.sha256()
    with open(netlist, "rb") as file:
        sha.update(file.read())
    with open(spef, "rb") as file:
        header = True
        for line in file:
            header = header and not line.startswith(SPEF_BODY)
            if header and line.startswith(b"*DATE"):
                continue
            sha.update(line)
    return sha.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


# PROVENANCE
# Notes and run records do not feed the build, so changes to them do not mark the checkout.
def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else None


commit = git("rev-parse", "--short=7", "HEAD")
commit = commit.strip() if commit else None
changed = git("status", "--porcelain", "--untracked-files=all", "--", ".", ":!doc", ":!runs", ":!README.md")
changed_files = sorted(line[3:] for line in changed.splitlines()) if changed else []
unnamed = args.run.strip() in ("", parser.get_default("run"))
if args.release:
    refusals = []
    if commit is None or changed is None:
        refusals.append("the commit of the checkout is unknown (git failed)")
    if changed_files:
        refusals.append(f"uncommitted changes in {len(changed_files)} files that the build reads: {', '.join(changed_files)}")
    if unnamed:
        refusals.append("no run name (RUN=rNN)")
    if not args.databases:
        refusals.append("the databases are not named (POWER_REPORT_DATABASES)")
    for refusal in refusals:
        print(f"FAIL power_report: release refused, {refusal}")
    if refusals:
        sys.exit(1)
if commit is None:
    print("WARNING power_report: the commit of the checkout is unknown (git failed)")
    commit = "unknown"
if changed_files:
    print(f"WARNING power_report: uncommitted changes in {len(changed_files)} files that the build reads, "
          f"a release would refuse these tables: {', '.join(changed_files)}")
    listed = ", ".join(f"``{name}``" for name in changed_files[:4])
    more = f" and {len(changed_files) - 4} more" if len(changed_files) > 4 else ""
    source = f"commit {commit} with uncommitted changes to {listed}{more}"
else:
    source = f"commit {commit}"
if unnamed:
    print("WARNING power_report: no run name (RUN=rNN), a release would refuse these tables")


# ACTIVITY RUNS
if not os.path.exists(args.power):
    fail(f"{args.power} missing: the activity runs of the top did not complete")
power = json.load(open(args.power))
if power["level"] != "faenzal_pcs" or not power["partition_netlist_final"]:
    fail(f"{args.power} is not of the top with the final partition netlist")
runs = power["runs"]
missing_runs = [run for run in RUN_NAMES if run not in runs]
if missing_runs:
    fail(f"{args.power} holds no {', '.join(missing_runs)} run")
for run in RUN_NAMES:
    if not runs[run]["valid"]:
        miss(f"the {run} run's activity is not valid on the netlist (see {runs[run]['log']})")
for path, sha in power["netlists"].items():
    if not os.path.exists(path) or digest(path) != sha:
        fail(f"{path} changed after the activity runs")


# MACROS BY LEVEL
# Instances of each kit memory in each netlist, and the per-macro power that the limits state.
netlist_macros = {}
stated_mw = {}
for level in LEVELS:
    text = open(f"{args.build}/{level}/final.v").read()
    netlist_macros[level] = {master: len(re.findall(rf"^\s*{master}\s", text, re.M)) for master in MEMORIES}
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    stated_mw.update(limits.get("power", {}).get("macro_mw", {}))
for master in MEMORIES:
    if master not in stated_mw:
        fail(f"no stated power for {master} in signoff/*.limits.toml")
partition_stated = sum(count * stated_mw[master] for master, count in netlist_macros["pcs_port"].items())
top_stated = sum(count * stated_mw[master] for master, count in netlist_macros["faenzal_pcs"].items())
memory_count = len(PORTS) * sum(netlist_macros["pcs_port"].values()) + sum(netlist_macros["faenzal_pcs"].values())


# SRAM ENABLES
# Each elastic buffer reports its write side (recovered clock) and read side (core clock) apart.
def sram_lines(path):
    found = {}
    pattern = re.compile(r"^SRAM (.+): (\d+) accesses, (\d+) in the window; (\d+) clock edges in the window; "
                         r"(\d+) idle cycles with (\d+) enabled, (\d+) in the window with (\d+) enabled$")
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match is None:
            continue
        name = re.sub(r"[\\ ]", "", match.group(1)).replace("faenzal_tb.dut.", "").replace(".", "/")
        side = {"u_write_enables": "write", "u_read_enables": "read"}.get(name.rsplit("/", 1)[1], "")
        name = name.rsplit("/", 1)[0]
        found[(name, side)] = [int(value) for value in match.groups()[1:]]
    return found


expected_ports = len(PORTS) * (netlist_macros["pcs_port"]["fakeram7_256x32"] + 2 * netlist_macros["pcs_port"]["fakeregfile_32x46"]) \
    + netlist_macros["faenzal_pcs"]["fakeram_256x64"]
enables = {}
for run in RUN_NAMES:
    enables[run] = sram_lines(runs[run]["log"])
    if len(enables[run]) != expected_ports:
        fail(f"the {run} run reports {len(enables[run])} SRAM ports, the netlists hold {expected_ports}, see {runs[run]['log']}")
sram_keys = sorted(enables["idle"])


def sram_label(key):
    return key[0] + (f" ({key[1]} side)" if key[1] else "")


cycles = power["cycles"]
for run in SRAM_RUNS:
    active_port = 0 if run.startswith("partial") else None
    for key in sram_keys:
        accesses, window_accesses, edges, idle_cycles, idle_enabled, window_idle, window_enabled = enables[run][key]
        if idle_enabled or window_enabled:
            miss(f"{sram_label(key)} enabled on {idle_enabled} idle cycles in the {run} run ({window_enabled} in the window)")
        active = active_port is not None and key[0].startswith(f"u_port{active_port}/")
        if not active and window_idle < cycles - 1:
            miss(f"{sram_label(key)}: {window_idle} idle cycles in the {run} window of {cycles}")


# SIGN-OFF IR RUNS
# The drop that sign-off reports is at its own workload's power over the whole run, bring-up
# included. Static drop is linear in current, so each level's drop is scaled by the power of the
# full-load window over sign-off's power, and then by the load of the target.
def ir_log(path):
    if not os.path.exists(path):
        fail(f"{path} missing")
    text = open(path).read()
    fields = {}
    for key, name in [("Total power", "power_w"), ("Supply voltage", "supply_v"), ("Worstcase IR drop", "drop_v"),
                      ("Percentage drop", "drop_pct")]:
        match = re.search(rf"^{key}\s*:\s*([-+.\deE]+)", text, re.M)
        if match is None:
            fail(f"{path} gives no '{key}'")
        fields[name] = float(match.group(1))
    return fields


def ir_peak(path, rail):
    if not os.path.exists(path):
        fail(f"{path} missing")
    worst = None
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            if worst is None or (voltage < worst[0] if rail == "VDD" else voltage > worst[0]):
                worst = (voltage, row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"{path} holds no node")
    return worst


window_total = sum(level["standard_cells"] + level["macros"] for level in runs["workload"]["by_level"].values()) \
    + len(PORTS) * partition_stated + top_stated
window_partitions = {port: runs["workload"]["by_level"][port]["standard_cells"] + runs["workload"]["by_level"][port]["macros"]
                     + partition_stated for port in PORTS}
busiest = max(window_partitions, key=window_partitions.get)
window_mw = {"pcs_port": window_partitions[busiest], "faenzal_pcs": window_total}

signoff = {}
for level in LEVELS:
    folder = f"{args.signoff}/{level}{args.config_suffix}"
    report_path = f"{folder}/report.json"
    if not os.path.exists(report_path):
        fail(f"{report_path} missing")
    report = json.load(open(report_path))
    odb = f"{args.build}/{level}/final.odb"
    same_layout = report.get("inputs", {}).get(odb) == digest(odb)
    if not same_layout:
        miss(f"the sign-off run in {folder} is not of {odb}")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "ir_drop_pct" not in figures:
        fail(f"{report_path} gives no power or IR figure")
    rails = {}
    for rail in RAILS:
        rails[rail] = ir_log(f"{folder}/ir/{rail}.log")
        rails[rail]["peak"] = ir_peak(f"{folder}/ir/{rail}.voltage.csv", rail)
        if abs(rails[rail]["power_w"] * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            fail(f"{folder}/ir/{rail}.log is at {rails[rail]['power_w'] * 1e3:.1f} mW, the run's power is "
                 f"{figures['power_mw']:.1f} mW")
    bench = report.get("inputs", {}).get(args.bench)
    netlist, spef = f"{args.build}/{level}/final.v", f"{args.build}/{level}/final.spef"
    for path in [netlist, spef]:
        if not os.path.exists(path):
            fail(f"{path} missing")
    signoff[level] = {"folder": folder, "verdict": report.get("verdict"), "version": report.get("version"),
                      "power_mw": figures["power_mw"], "macro_mw": figures.get("macro_power_mw", 0.0),
                      "workload_ns": figures.get("workload_ns"), "rails": rails, "same_layout": same_layout,
                      "layout": layout_digest(netlist, spef), "same_bench": bench == digest(args.bench)}
    signoff[level]["scale"] = window_mw[level] / figures["power_mw"]

scaled = {}
for rail in RAILS:
    parts = {level: signoff[level]["rails"][rail]["drop_pct"] * signoff[level]["scale"] * args.load_scale for level in LEVELS}
    scaled[rail] = (parts, sum(parts.values()))
    if scaled[rail][1] > args.ir_limit:
        miss(f"{rail} drop at {args.load_scale} times full load is {scaled[rail][1]:.2f}% (limit {args.ir_limit}%)")


# DOCUMENT
def mw(value):
    return f"{value:.3f}"


netlist_names = {path: sha[:12] for path, sha in power["netlists"].items()}
run_name = "an unnamed run" if unnamed else f"run {args.run}"
databases = f"the databases of {args.databases}" if args.databases else "unnamed databases"
lines = [BEGIN, "",
         ".. Generated by scripts/power_report.py (make power-report). Edit the script, not these tables.",
         ""]
lines += [f"Every table below was written in {run_name} at {source}, on {databases}. "
          "Netlists (sha256): "
          + ", ".join(f"``{os.path.relpath(path)}`` {sha}" for path, sha in netlist_names.items())
          + ". Layouts of the sign-off runs (sha256 of ``final.v`` and ``final.spef`` without its date line): "
          + ", ".join(f"``{level}`` {signoff[level]['layout'][:12]}" for level in LEVELS) + ".", ""]

lines += ["Activity runs", "~~~~~~~~~~~~~", ""]
rows = []
for run, name in RUN_NAMES.items():
    figures = runs[run]
    l1_2 = [port for port in range(4) if figures["ports"][str(port)]["l1_2_cycles"]]
    gen4 = [port for port in range(4) if port not in l1_2]
    requests = sum(figures["ports"][str(port)]["request_cycles"] for port in range(4))
    held = figures["lane_resets_held"]
    sleeping = [values[2] for (name_, side), values in enables[run].items()
                if side == "write" and int(re.search(r"u_port(\d)", name_).group(1)) in l1_2]
    rows.append([name, ", ".join(map(str, gen4)) or "none", ", ".join(map(str, l1_2)) or "none", str(requests),
                 str(figures["apb_transfers"]), f"{held[0]} to {held[-1]}" if held else "none",
                 str(max(sleeping)) if sleeping else "", f"{figures['window_ns'][0]:.1f} to {figures['window_ns'][1]:.1f}",
                 "valid" if figures["valid"] else "not valid"])
lines += table(["run", "ports at Gen4", "ports in L1.2", "request cycles", "APB transfers", "lane resets held",
                "L1.2 clock edges", "window (ns)", "activity"], rows)
lines += ["Request cycles count the cycles with an equalization request from any port. L1.2 clock edges",
          "are the most edges that the gated recovered clock of a lane in L1.2 gave its elastic buffer in",
          "the window.", ""]

lines += ["Standard-cell power", "~~~~~~~~~~~~~~~~~~~", "",
          f"Power in mW at the typical corner over each window of {cycles} cycles. Clock, sequential and",
          "combinational are the internal and switching power of their cells, leakage is that of all",
          "standard cells, and the last column is their sum. SRAM macros are not included.", ""]
rows = []
for run, name in RUN_NAMES.items():
    by_level = runs[run]["by_level"]
    order = PORTS + ["top"]
    total = {part: sum(by_level[scope][part] for scope in order) for part in by_level["top"]}
    for scope in order + ["total"]:
        values = total if scope == "total" else by_level[scope]
        label = {"top": "top without partitions", "total": "total"}.get(scope, scope)
        rows.append([name if scope == order[0] else "", label] + [mw(values[part]) for part in
                    ["clock", "sequential", "combinational", "leakage", "standard_cells"]])
lines += table(["run", "level", "clock", "sequential", "combinational", "leakage", "standard cells"], rows)

rows = []
for run, name in RUN_NAMES.items():
    figures = runs[run]
    if figures["ratio"] is None:
        rows.append([name, mw(figures["standard_cells_mw"]), "", "", ""])
        continue
    limit = power["limits"]["idle" if run.startswith("idle") else "partial"]
    rows.append([name, mw(figures["standard_cells_mw"]), f"{figures['ratio'] * 100:.1f}%", f"{limit * 100:.0f}%",
                 "pass" if figures["ratio"] <= limit and figures["valid"] else "fail"])
lines += table(["run", "standard cells (mW)", "of full load", "limit", "result"], rows)

lines += ["SRAM enables", "~~~~~~~~~~~~", "",
          "Each cell gives the idle cycles on which the SRAM's enable was high, out of the idle cycles in",
          "the window, and in brackets the same over the whole run. An elastic buffer's write side counts",
          "cycles of its lane's recovered clock, every other side cycles of the core clock. Port 0's SRAMs",
          "are in traffic through the partial runs.", ""]
rows = []
for key in sram_keys:
    name, side = key
    master = "fakeregfile_32x46" if "u_eb_sram" in name else "fakeram_256x64" if "u_log" in name else "fakeram7_256x32"
    cells = []
    for run in SRAM_RUNS:
        accesses, window_accesses, edges, idle_cycles, idle_enabled, window_idle, window_enabled = enables[run][key]
        in_traffic = run.startswith("partial") and name.startswith("u_port0/")
        cells.append("in traffic" if in_traffic and not idle_cycles else
                     f"{window_enabled} of {window_idle} ({idle_enabled} of {idle_cycles})")
    rows.append([f"``{name}``", MEMORIES[master] + (f", {side}" if side else "")] + cells)
lines += table(["instance", "use"] + [RUN_NAMES[run] for run in SRAM_RUNS], rows)

lines += ["Static IR drop", "~~~~~~~~~~~~~~", "",
          f"Sign-off's drop at its own workload power, the peak node, and the drop scaled to {args.load_scale:g} times",
          "the full-load window. Every figure here is an estimate, because the powers include the kit SRAMs'",
          "typical-only models and the stated per-macro power.", ""]
rows = []
for rail in RAILS:
    for level in LEVELS:
        figures = signoff[level]
        drop = figures["rails"][rail]
        voltage, instance, layer, x, y = drop["peak"]
        rows.append([rail, level, f"{drop['drop_v'] * 1e3:.2f} mV, {drop['drop_pct']:.2f}%",
                     f"``{instance}`` ({x:.1f}, {y:.1f})", f"{figures['power_mw']:.1f}",
                     f"{window_mw[level]:.1f}", f"{figures['scale']:.3f}", f"{scaled[rail][0][level]:.2f}%"])
    rows.append([rail, "sum", "", "", "", "", "", f"{scaled[rail][1]:.2f}% (limit {args.ir_limit:g}%)"])
lines += table(["rail", "level", "sign-off drop", "peak (um)", "sign-off mW", "full load mW", "scale",
                f"at {args.load_scale:g} x full load"], rows)
lines += [f"The partition's full load is its busiest instance in the window (``{busiest}``), with "
          f"{partition_stated:g} mW of stated macro power, and the top's is the whole design with {len(PORTS)} times "
          f"that and {top_stated:g} mW for its own macros ({memory_count} SRAMs in all). Sign-off's figures are from "
          + " and ".join(f"``{signoff[level]['folder']}`` (verdict {signoff[level]['verdict']}, bench "
                         f"{'as in this commit' if signoff[level]['same_bench'] else 'of another commit'})"
                         for level in LEVELS) + ".", ""]
lines += [END]

# WRITE
text = open(args.doc).read() if os.path.exists(args.doc) else ""
if text.count(BEGIN) != 1 or text.count(END) != 1:
    fail(f"{args.doc} must hold exactly one '{BEGIN}' and one '{END}' line")
head, rest = text.split(BEGIN, 1)
tail = rest.split(END, 1)[1]
with open(args.doc, "w") as out:
    out.write(head + "\n".join(lines) + tail)
print(f"power_report: tables of {args.doc} written from {args.power} and {args.signoff}")
for run in RUN_NAMES:
    if runs[run]["ratio"] is not None:
        limit = power["limits"]["idle" if run.startswith("idle") else "partial"]
        verdict = "PASS" if runs[run]["ratio"] <= limit and runs[run]["valid"] else "FAIL"
        print(f"{verdict} power_report {run}/full: {runs[run]['ratio'] * 100:.1f}% (limit {limit * 100:.0f}%)")
for rail in RAILS:
    verdict = "PASS" if scaled[rail][1] <= args.ir_limit else "FAIL"
    print(f"{verdict} power_report {rail} at {args.load_scale:g} x full load: {scaled[rail][1]:.2f}% (limit {args.ir_limit:g}%)")
sys.exit(1 if failures else 0)

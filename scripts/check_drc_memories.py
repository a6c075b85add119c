#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", default="build/signoff_runs/faenzal_pcs")
parser.add_argument("--top-def", default="build/faenzal_pcs/final.def")
parser.add_argument("--block-def", default="build/pcs_port/final.def")
parser.add_argument("--block", default="pcs_port")
parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
parser.add_argument("--margin", type=float, default=0.05)
arguments = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def placements(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def macro_size(master):
    text = open(f"{arguments.lef_dir}/{master}.lef").read()
    width, height = re.search(rf"MACRO {master}.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S).groups()
    return float(width), float(height)


# FAILED RULES AND THEIR MARKERS
try:
    report = json.load(open(f"{arguments.run}/report.json"))
    drc = report["checks"]["drc"]
    markers = [line.split() for line in open(f"{arguments.run}/drc/violations.txt") if line.strip()]
    blocks = [entry for entry in placements(arguments.top_def) if entry[1] == arguments.block]
    memories = [entry for entry in placements(arguments.block_def) if entry[1].startswith("fake")]
except (OSError, KeyError, ValueError, AttributeError) as error:
    verdict("inputs", False, f"cannot read the sign-off run or the layouts: {error}")
    sys.exit(1)
failed_rules = [item["name"].split("/", 1)[1] for item in drc["items"]
                if item["name"].startswith("rule/") and item["status"] != "pass"]
other_items = [item["name"] for item in drc["items"]
               if not item["name"].startswith(("rule/", "pending/")) and item["status"] != "pass"]
verdict("inputs", bool(blocks) and bool(memories),
        f"{len(blocks)} copies of {arguments.block}, {len(memories)} memories in each, {len(markers)} markers")
verdict("drc/items", not other_items, f"failed items other than rules: {other_items or 'none'}")

# MEMORY OUTLINES AT THE TOP
# The partitions stand unmirrored at the top, so a memory's outline only moves with its partition.
outlines = []
for block_name, _, block_x, block_y, block_orient in blocks:
    if block_orient != "N":
        verdict(f"orientation/{block_name}", False, f"{block_orient}, only N is handled")
        continue
    for memory_name, master, x, y, orient in memories:
        width, height = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((f"{block_name}/{memory_name}", block_x + x, block_y + y,
                         block_x + x + width, block_y + y + height))

# EVERY MARKER OF A FAILED RULE INSIDE A MEMORY
for rule in failed_rules:
    rule_markers = [marker for marker in markers if marker[0] == rule]
    outside = []
    hosts = set()
    for marker in rule_markers:
        x1, y1, x2, y2 = (float(value) for value in marker[1:5])
        host = next((outline[0] for outline in outlines
                     if outline[1] - arguments.margin <= min(x1, x2) and max(x1, x2) <= outline[3] + arguments.margin
                     and outline[2] - arguments.margin <= min(y1, y2) and max(y1, y2) <= outline[4] + arguments.margin), None)
        if host is None:
            outside.append(f"({x1:.3f}, {y1:.3f})")
        else:
            hosts.add(host)
    verdict(f"rule/{rule}", bool(rule_markers) and not outside,
            f"{len(rule_markers)} markers, {len(outside)} outside the partitions' memories {outside[:5]}, "
            f"inside {', '.join(sorted(hosts)) or 'none'}")

print(f"check_drc_memories: {'FAIL' if failures else 'PASS'} ({len(failed_rules)} failed rules)")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="figures of the top's activity runs")
parser.add_argument("--signoff", required=True, help="folder of the last sign-off runs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Two faults, each of which the report must fail on: port 2's template SRAM enabled on one idle
# cycle in the idle window, and the top's VDD drop at sign-off raised to 2.0% of the supply.
os.makedirs(args.out, exist_ok=True)
power = json.load(open(args.power))
idle_log = power["runs"]["idle"]["log"]
text = open(idle_log).read()
pattern = re.compile(r"^(SRAM \S*u_port2\S*u_tpl_sram\S*: \d+ accesses, \d+ in the window; \d+ clock edges in the window; "
                     r"\d+ idle cycles with )0 enabled, "
                     r"(\d+ in the window with )0 enabled$", re.M)
if len(pattern.findall(text)) != 1:
    raise SystemExit(f"power_report_bad_inputs: port 2's template SRAM line is not found once in {idle_log}")
bad_log = os.path.join(args.out, "idle.log")
open(bad_log, "w").write(pattern.sub(r"\g<1>1 enabled, \g<2>1 enabled", text))
power["runs"]["idle"]["log"] = bad_log
json.dump(power, open(os.path.join(args.out, "power.json"), "w"), indent=1)

for level in ["pcs_port", "faenzal_pcs"]:
    source = os.path.abspath(os.path.join(args.signoff, level))
    target = os.path.join(args.out, "signoff_runs", level)
    os.makedirs(os.path.join(target, "ir"), exist_ok=True)
    for name in ["report.json"]:
        shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
    for name in os.listdir(os.path.join(source, "ir")):
        link = os.path.join(target, "ir", name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(source, "ir", name), link)
vdd_log = os.path.join(args.out, "signoff_runs", "faenzal_pcs", "ir", "VDD.log")
text = open(vdd_log).read()
os.remove(vdd_log)
text, count = re.subn(r"^Percentage drop  : [\d.]+ %", "Percentage drop  : 2.00 %", text, flags=re.M)
if count != 1:
    raise SystemExit(f"power_report_bad_inputs: no percentage drop in the top's VDD log")
open(vdd_log, "w").write(text)
shutil.copyfile("doc/power.rst", os.path.join(args.out, "power.rst"))
print(f"power_report_bad_inputs: {args.out}")

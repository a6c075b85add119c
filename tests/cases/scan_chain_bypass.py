#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=100)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for line in open(args.chains):
    fields = line.split(maxsplit=3)
    if int(fields[0]) == args.chain:
        members = [name.strip("{}").replace("\\", "") for name in re.findall(r"\{[^}]*\}|\S+", fields[3])]
        break
else:
    raise SystemExit(f"scan_chain_bypass: no chain {args.chain} in {args.chains}")


def instance_pattern(name):
    verilog_name = re.escape(name) if re.fullmatch(r"\w+", name) else r"\\" + re.escape(name) + " "
    return re.compile(r"(^\s*SDFH\w+\s+" + verilog_name + r"\s*\(.*?\.SI\()([^()]*)(\))", re.S | re.M)


# The flop after the bypassed one takes the bypassed flop's scan input, so the chain is one
# flop shorter and its scan_out shows the pattern one shift early.
text = open(args.netlist).read()
bypassed, following = members[args.position - 1], members[args.position]
scan_input = instance_pattern(bypassed).search(text)
if scan_input is None or instance_pattern(following).search(text) is None:
    raise SystemExit(f"scan_chain_bypass: {bypassed} or {following} not found in {args.netlist}")
text, count = instance_pattern(following).subn(lambda match: match.group(1) + scan_input.group(2) + match.group(3), text)
if count != 1:
    raise SystemExit(f"scan_chain_bypass: {following} matched {count} times")
open(args.out, "w").write(text)
print(f"scan_chain_bypass: chain {args.chain} bypasses {bypassed}, now {len(members) - 1} flops")

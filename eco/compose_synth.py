#!/usr/bin/env python3
"""Writes the ECO's synthesis netlist: release 1.0's modules, with those of the units that the
patches change taken from the synthesis of the patched RTL.

Yosys numbers its internal names across the whole design, and ABC's result follows that
numbering, so a change in one unit gives other, unchanged units an equivalent but different
structure. Each module is synthesized alone, so the modules of unchanged units are kept as they
were released."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
parser.add_argument("--released", required=True, help="synthesis netlist of release 1.0")
parser.add_argument("--patches", nargs="+", required=True, help="the RTL patches, for the units they change")
parser.add_argument("--out", required=True)
args = parser.parse_args()

units = set()
for path in args.patches:
    units.update(re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", open(path).read(), re.M))
if not units:
    sys.exit(f"compose_synth: no RTL unit changes in {args.patches}")


def modules(path):
    found = {}
    for match in re.finditer(r"^module\s+(\S+).*?^endmodule\n", open(path).read(), re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


patched, released = modules(args.patched), modules(args.released)
if set(patched) != set(released):
    sys.exit(f"compose_synth: the netlists hold different modules: {sorted(set(patched) ^ set(released))}")

taken = []
with open(args.out, "w") as out:
    out.write("// Written by eco/compose_synth.py: release 1.0's synthesis, with the modules of "
              + ", ".join(sorted(units)) + " from the synthesis of the patched RTL.\n")
    for name, text in released.items():
        unit = re.sub(r"^\\", "", name).split("$")[0]
        if unit in units:
            taken.append(name)
            out.write(patched[name])
        else:
            out.write(text)
if not taken:
    sys.exit(f"compose_synth: no module of {sorted(units)} found")
print(f"compose_synth: {len(taken)} modules from the patched synthesis: {' '.join(taken)}")

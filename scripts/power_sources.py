#!/usr/bin/env python3
import argparse
import re
import sys

BLOCK_START = "# SUPPLY BUMPS\n"
BLOCK_END = "# SCAN\n"
HEADER = """# SUPPLY BUMPS
# Each rail's bumps stand 50 um apart on M9, VSS half a pitch from VDD in both directions. A bump
# feeds every M9 strap of its rail under its 16 um pad, at three points along each. The points
# below are generated: flow/finish.tcl writes them from the layout's straps into
# power_sources.toml of the level's build folder, and scripts/power_sources.py copies them here.
[power]
"""


def points(text):
    found = {}
    for net, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        found[net] = re.findall(r'\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]', body)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--generated", default="build/faenzal_pcs/power_sources.toml")
parser.add_argument("--config", default="signoff/faenzal_pcs_common.toml")
parser.add_argument("--write", action="store_true")
arguments = parser.parse_args()

try:
    generated_text = open(arguments.generated).read()
    config_text = open(arguments.config).read()
except OSError as error:
    print(f"FAIL power_sources: {error}")
    sys.exit(1)
generated = points(generated_text)
if sorted(generated) != ["VDD", "VSS"] or not all(generated.values()):
    print(f"FAIL power_sources: {arguments.generated} holds no VDD and VSS points")
    sys.exit(1)
if config_text.count(BLOCK_START) != 1 or config_text.count(BLOCK_END) != 1:
    print(f"FAIL power_sources: no bump block in {arguments.config}")
    sys.exit(1)

# WRITE
if arguments.write:
    start = config_text.index(BLOCK_START)
    end = config_text.index(BLOCK_END)
    body = "\n".join(line for line in generated_text.strip().split("\n") if not line.startswith("#"))
    with open(arguments.config, "w") as handle:
        handle.write(config_text[:start] + HEADER + body + "\n\n" + config_text[end:])
    print(f"power_sources: {arguments.config} takes {len(generated['VDD'])} VDD and {len(generated['VSS'])} VSS points")
    sys.exit(0)

# CHECK
configured = points(config_text)
for net in ("VDD", "VSS"):
    if configured.get(net) != generated[net]:
        print(f"FAIL power_sources/{net}: {arguments.config} differs from {arguments.generated} "
              f"({len(configured.get(net, []))} against {len(generated[net])} points)")
        sys.exit(1)
    print(f"PASS power_sources/{net}: {len(generated[net])} points as the layout's straps give")

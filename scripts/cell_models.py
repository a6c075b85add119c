#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
parser.add_argument("--out", required=True)
args = parser.parse_args()

libraries = []
for group in ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]:
    for flavour in ["LVT", "RVT", "SLVT"]:
        libraries += sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*"))[:1]
if len(libraries) != 15:
    raise SystemExit(f"cell_models: found {len(libraries)} of 15 typical libraries under {args.platform}")

# MODELS FROM LIBERTY
script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
raw = args.out + ".liberty.v"
subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {raw}"], check=True,
               env=dict(os.environ, TMPDIR="/tmp"))
text = open(raw).read()

# CLOCK GATES
# Liberty describes the integrated clock gate by a statetable, which read_liberty leaves out.
# The model latches the enable while the clock is low, as the cell does.
modelled = set(re.findall(r"^module (\w+)", text, re.M))
names = set()
for library in libraries:
    opener = ["zcat", "-f", library]
    content = subprocess.run(opener, check=True, capture_output=True, text=True).stdout
    names.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)", content))
gates = []
for name in sorted(names - modelled):
    gates.append(f"""module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")

with open(args.out, "w") as out:
    out.write(text)
    out.write("\n".join(gates))
os.remove(raw)
print(f"cell_models: {len(modelled)} cells from Liberty, {len(gates)} clock gates modelled, in {args.out}")

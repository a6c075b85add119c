#!/usr/bin/env python3
import argparse
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The lane 1 coefficient register of every port loses its reset value. It loads only on an
# accepted equalization response, so phy_tx_coeff_<2p+1> stays unknown after every reset.
LOST = "      phy_tx_coeff_1 <= COEFF_RESET;\n"

os.makedirs(args.out, exist_ok=True)
for name in os.listdir(args.rtl):
    shutil.copyfile(os.path.join(args.rtl, name), os.path.join(args.out, name))
path = os.path.join(args.out, "port_eq_if.sv")
text = open(path).read()
if text.count(LOST) != 1:
    raise SystemExit(f"reset_x_lost_reset: the reset of phy_tx_coeff_1 is not found once in {path}")
open(path, "w").write(text.replace(LOST, ""))
print(f"reset_x_lost_reset: {path} without the reset of phy_tx_coeff_1")

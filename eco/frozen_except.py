#!/usr/bin/env python3
"""Writes the except list of a level's [frozen] table in its ECO sign-off configuration.

The list is every cell that the edit removed, as its report (5_edit_changes.rpt) names them,
under the names that release 1.0's final netlist gives them (the finish stage gives a cell that
shares its name with a net the suffix _cell). The lines between the two marker comments of the
configuration are replaced; nothing else changes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the edit's 5_edit_changes.rpt")
parser.add_argument("--released", required=True, help="release 1.0's final netlist of the level")
parser.add_argument("--config", required=True, help="the ECO sign-off configuration to update")
args = parser.parse_args()


def fail(message):
    print(f"frozen_except: {message}", file=sys.stderr)
    sys.exit(1)


report = open(args.report).read()
found = re.search(r"^cells removed: (\d+)\n((?:  .*\n)*)", report, re.M)
if not found:
    fail(f"no 'cells removed' section in {args.report}")
names = [line.strip() for line in found.group(2).splitlines() if line.strip()]
if len(names) != int(found.group(1)):
    fail(f"{args.report} counts {found.group(1)} removed cells and lists {len(names)}")

cells = set()
for match in re.finditer(r"^\s*\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(", open(args.released).read(), re.M):
    cells.add(match.group(1).lstrip("\\"))
names = [name + "_cell" if name + "_cell" in cells else name for name in names]
missing = [name for name in names if name not in cells]
if missing:
    fail(f"{len(missing)} removed cells are not in {args.released}, e.g. {missing[0]}")

BEGIN = "# BEGIN except, written by eco/frozen_except.py from the edit's report"
END = "# END except"
text = open(args.config).read()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    fail(f"{args.config} needs one '{BEGIN}' and one '{END}' line")
entries = "".join(f'    "{name}",\n' for name in sorted(names))
block = f'{BEGIN}\nexcept = [\n{entries}]\n{END}'
text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda _: block, text, flags=re.S)
open(args.config, "w").write(text)
print(f"frozen_except: {len(names)} removed cells listed in {args.config}")

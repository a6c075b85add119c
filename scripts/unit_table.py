#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

MODULE = re.compile(r'^module\s+\\?(\S+?)\s*\(')
INSTANCE = re.compile(r'^\s+\\?(\S+)\s+\\?\S+\s*\($')
MACRO = re.compile(r'^\s*MACRO\s+(\S+)')
SIZE = re.compile(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)')
FLOP = re.compile(r'^(DFF|SDF|DHL|DLL)')


def read_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, '*.lef'))):
        master = None
        with open(path) as handle:
            for line in handle:
                match = MACRO.match(line)
                if match:
                    master = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and master:
                    sizes[master] = float(match.group(1)) * float(match.group(2))
                    master = None
    if not sizes:
        sys.exit(f'unit_table: no cell sizes in {lef_dir}')
    return sizes


def read_netlist(path):
    """Instances of each module, as a list of master names."""
    modules = collections.OrderedDict()
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if line.startswith('endmodule'):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line.rstrip())
            if match and match.group(1) not in ('input', 'output', 'inout', 'wire', 'reg', 'assign'):
                modules[current].append(match.group(1))
    if not modules:
        sys.exit(f'unit_table: no module in {path}')
    return modules


def unit_rows(netlist, sizes, blocks):
    """Own cells of every RTL module, summed over its instances, and the macros."""
    modules = read_netlist(netlist)
    instances = collections.Counter()
    for masters in modules.values():
        for master in masters:
            if master in modules:
                instances[master.split('$')[0]] += 1
    rows = collections.OrderedDict()
    macros = collections.Counter()
    for name, masters in modules.items():
        unit = name.split('$')[0]
        row = rows.setdefault(unit, {'instances': max(instances[unit], 1), 'cells': 0, 'flops': 0, 'area': 0.0})
        for master in masters:
            if master in modules or master in blocks:
                continue
            if master not in sizes:
                sys.exit(f'unit_table: {master} in {name} has no size in the LEF views')
            if master.startswith('fake'):
                macros[master] += 1
                continue
            row['cells'] += 1
            row['area'] += sizes[master]
            if FLOP.match(master):
                row['flops'] += 1
    return rows, macros


def table(level, netlist, sizes, blocks, estimate):
    rows, macros = unit_rows(netlist, sizes, blocks)
    cells = sum(row['cells'] for row in rows.values())
    header = ['unit', 'instances', 'cells', 'flops', 'area (um2)', 'share']
    body = []
    for unit, row in sorted(rows.items(), key=lambda item: (-item[1]['cells'], item[0])):
        if not row['cells']:
            continue
        body.append([f'``{unit}``', str(row['instances']), f"{row['cells']:,}", f"{row['flops']:,}",
                     f"{row['area']:,.0f}", f"{100.0 * row['cells'] / cells:.1f}%"])
    body.append(['total', '', f'{cells:,}', f"{sum(row['flops'] for row in rows.values()):,}",
                 f"{sum(row['area'] for row in rows.values()):,.0f}", ''])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [f'``{level}``, from ``{os.path.basename(os.path.dirname(netlist))}/{os.path.basename(netlist)}``',
             '', rule, ' '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append(' '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    lines += ['', f'The {cells:,} cells are {100.0 * cells / estimate:.0f}% of the planned {estimate:,}.']
    if macros:
        lines[-1] += ' Macros are not counted: ' + ', '.join(
            f'{count} x ``{master}`` ({sizes[master]:,.0f} um2 each)' for master, count in sorted(macros.items())) + '.'
    return lines


def main():
    parser = argparse.ArgumentParser(description='Cells and area per RTL unit of synthesis netlists.')
    parser.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'NETLIST', 'ESTIMATE'),
                        help='level name, its synthesis netlist and its planned cell count')
    parser.add_argument('--lef-dir', default='/opt/orfs/flow/platforms/asap7/lef')
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    blocks = {name for name, _, _ in args.level}
    output = ['.. Generated by scripts/unit_table.py (make unit-table) from the synthesis netlists',
              '   named below. Edits are lost when it runs again.', '']
    for name, netlist, estimate in args.level:
        if not os.path.isfile(netlist):
            sys.exit(f'unit_table: {netlist} is missing')
        output += table(name, netlist, sizes, blocks, int(estimate)) + ['']
    print('\n'.join(output).rstrip())


if __name__ == '__main__':
    main()

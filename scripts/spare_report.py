#!/usr/bin/env python3
"""Spare cells of a final DEF: count by cell, clusters, and each control register's nearest cluster."""
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

CONTROL_UNITS = {
    'u_decoder.u_build.': 'allocation build',
    'u_decoder.u_tables.': 'allocation tables',
    'u_decoder.u_commit.': 'allocation commit',
    'u_decoder.': 'decoder',
    'u_apb.': 'APB registers',
    'u_buffer_control.': 'buffer control',
    'u_classifier.': 'classifier',
    'u_pilot.': 'pilot path',
}
REGISTER_MASTERS = re.compile(r'^(SDF|DFF|ASYNC_DFF)')
NOT_COUNTED = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_def(path, prefix):
    units = None
    components = []
    outputs_used = set()
    section = None
    entry = ''
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if found:
                    units = int(found.group(1))
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'components':
                found = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    name, master, x, y = found.groups()
                    components.append((name.replace('\\', ''), master, int(x), int(y)))
            elif section == 'nets':
                entry += line
                if line.rstrip().endswith(';'):
                    for name, pin in re.findall(r'\( (\S+) (\S+) \)', entry):
                        if name.startswith(prefix) and pin in ('Y', 'QN', 'Q'):
                            outputs_used.add(name)
                    entry = ''
    if units is None or not components:
        sys.exit(f'spare_report: {path} has no units or no placed components')
    return units, components, outputs_used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--max-um', type=float, required=True,
                        help='largest distance allowed from a control register to its nearest cluster')
    parser.add_argument('--csv', help='every control register with its nearest cluster and distance')
    arguments = parser.parse_args()

    units, components, outputs_used = read_def(arguments.def_path, arguments.prefix)
    spares = [c for c in components if c[0].startswith(arguments.prefix)]
    if not spares:
        sys.exit(f'spare_report: FAIL no cell named {arguments.prefix}* in {arguments.def_path}')
    counted = [c for c in components if not NOT_COUNTED.match(c[1])]
    clusters = defaultdict(list)
    for name, master, x, y in spares:
        found = re.match(re.escape(arguments.prefix) + r'(\d+)_', name)
        if not found:
            sys.exit(f'spare_report: FAIL spare {name} names no cluster')
        clusters[int(found.group(1))].append((name, master, x / units, y / units))
    centres = {}
    for index, cells in clusters.items():
        centres[index] = (sum(c[2] for c in cells) / len(cells), sum(c[3] for c in cells) / len(cells))

    print(f'spares: {len(spares)} cells in {len(clusters)} clusters, {100 * len(spares) / len(counted):.2f}% of '
          f'{len(counted)} cells (taps, fill and decaps aside); {len(outputs_used)} with an output connected')
    print('by cell:')
    for master, count in sorted(Counter(c[1] for c in spares).items()):
        print(f'  {master:26s} {count:4d}')
    print('clusters (centre in um, cells, used):')
    for index in sorted(clusters):
        used = sum(1 for c in clusters[index] if c[0] in outputs_used)
        print(f'  {arguments.prefix}{index:02d}  {centres[index][0]:7.2f} {centres[index][1]:7.2f}  '
              f'{len(clusters[index]):3d}  {used}')

    rows = []
    for name, master, x, y in components:
        if not REGISTER_MASTERS.match(master) or name.startswith(arguments.prefix):
            continue
        unit = next((label for start, label in CONTROL_UNITS.items() if name.startswith(start)), None)
        if unit is None:
            continue
        point = (x / units, y / units)
        index = min(centres, key=lambda key: math.dist(centres[key], point))
        rows.append((name, unit, index, math.dist(centres[index], point)))
    if not rows:
        sys.exit('spare_report: FAIL no control register found')
    print('control registers to their nearest cluster (um):')
    print(f'  {"unit":20s} {"registers":>9s} {"mean":>7s} {"max":>7s}')
    for unit in dict.fromkeys(CONTROL_UNITS.values()):
        distances = [row[3] for row in rows if row[1] == unit]
        if distances:
            print(f'  {unit:20s} {len(distances):9d} {sum(distances) / len(distances):7.1f} {max(distances):7.1f}')
    worst = max(rows, key=lambda row: row[3])
    print(f'  {"all":20s} {len(rows):9d} {sum(row[3] for row in rows) / len(rows):7.1f} {worst[3]:7.1f} ({worst[0]})')
    if arguments.csv:
        with open(arguments.csv, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['register', 'unit', 'cluster', 'distance_um'])
            for name, unit, index, distance in rows:
                writer.writerow([name, unit, f'{arguments.prefix}{index:02d}', f'{distance:.2f}'])
    if worst[3] > arguments.max_um:
        print(f'spare_report: FAIL {worst[0]} lies {worst[3]:.1f} um from its nearest cluster, over {arguments.max_um} um')
        sys.exit(1)
    print(f'spare_report: PASS every control register lies within {arguments.max_um} um of a cluster')


if __name__ == '__main__':
    main()

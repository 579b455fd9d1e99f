#!/usr/bin/env python3
"""Puts the wiring of listed nets from a routed DEF into another DEF of the same design."""
import argparse
import sys


def net_entries(path):
    """Each regular net's entry in the NETS section, as its lines, by name; and the file's lines."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    spans = {}
    in_nets = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith('NETS '):
            in_nets = True
            continue
        if line.startswith('END NETS'):
            in_nets = False
            continue
        if not in_nets:
            continue
        stripped = line.strip()
        if current is None:
            if not stripped.startswith('- '):
                sys.exit(f'def_splice: unexpected line {index + 1} of {path}: {stripped[:80]}')
            current = stripped.split()[1]
            start = index
        if stripped.endswith(';'):
            entries[current] = lines[start:index + 1]
            spans[current] = (start, index + 1)
            current = None
    if current is not None:
        sys.exit(f'def_splice: the entry of net {current} in {path} does not end')
    return lines, entries, spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='DEF whose other nets and everything else are kept')
    parser.add_argument('--routed', required=True, help='DEF that holds the new wiring')
    parser.add_argument('--nets', required=True, help='file with one net name a line')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    base_lines, base_entries, spans = net_entries(arguments.base)
    _, routed_entries, _ = net_entries(arguments.routed)
    missing = [name for name in names if name not in base_entries or name not in routed_entries]
    if missing:
        sys.exit(f'def_splice: nets missing from a DEF: {" ".join(missing[:10])}')

    for name in names:
        if base_entries[name][0].split()[:2] != routed_entries[name][0].split()[:2]:
            sys.exit(f'def_splice: the entries of {name} do not start alike')
    replaced = {spans[name][0]: name for name in names}
    output = []
    index = 0
    while index < len(base_lines):
        if index in replaced:
            name = replaced[index]
            output.extend(routed_entries[name])
            index = spans[name][1]
            continue
        output.append(base_lines[index])
        index += 1
    with open(arguments.out, 'w') as handle:
        handle.writelines(output)
    print(f'def_splice: {len(names)} nets take their wiring from {arguments.routed}')


if __name__ == '__main__':
    main()

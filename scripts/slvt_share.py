#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

FLAVORS = {"R": "rvt", "L": "lvt", "SL": "slvt", "SRAM": "sram"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", default="fakeram*", help="glob of macro masters, which are not counted")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"FAIL missing {path}")
        return 1
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        print(f"FAIL {path}: {len(modules)} modules, a flat netlist has one")
        return 1

    # An instance is a master name, an instance name and an opening parenthesis.
    masters = re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    flavors = Counter()
    unknown = Counter()
    macros = 0
    for master in masters:
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if fnmatch.fnmatch(master, args.macros):
            macros += 1
            continue
        if master.startswith(PHYSICAL_PREFIXES):
            continue
        match = re.match(r"\w+_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if match:
            flavors[FLAVORS[match.group(1)]] += 1
        else:
            unknown[master] += 1

    cells = sum(flavors.values())
    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} instances of masters of no known flavour: "
                        f"{', '.join(sorted(unknown)[:5])}")
    if cells == 0:
        failures.append("no standard cell")
    share = 100.0 * flavors["slvt"] / cells if cells else 0.0
    print(f"FIGURE cells {cells}")
    print(f"FIGURE macros {macros}")
    for flavor in ("lvt", "slvt", "rvt", "sram"):
        print(f"FIGURE {flavor}_cells {flavors[flavor]}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.max_pct:
        failures.append(f"SLVT share {share:.2f}% is over {args.max_pct:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_settings import read_settings, utilization_bound, within_bound

FILL_PREFIXES = ("FILLER", "DECAP")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError("no UNITS")
    units = float(units.group(1))

    # The core is the box of the rows.
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if len(rows) < 2:
        raise ValueError("fewer than two rows")
    boxes = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in rows]
    ys = sorted({box[1] for box in boxes})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[1] for box in boxes) + row_height
    core = [value / units for value in (left, bottom, right, top)]

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        status = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)", statement)
        components.append((match.group(1), match.group(2), status.group(1) if status else "UNPLACED"))
    return core, components


def main():
    parser = argparse.ArgumentParser(description="Core utilization of cells and macros from a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the shared settings, then the layout's own; the last set of a name wins")
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not Path(path).is_file():
            print(f"FAIL missing {path}")
            return 1
    try:
        bound = utilization_bound(read_settings(args.settings))
    except ValueError as error:
        print(f"FAIL settings: {error}")
        return 1
    sizes = read_lef_sizes(args.lef)
    try:
        core, components = read_def(args.def_file)
    except ValueError as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1

    failures = []
    unknown = sorted({master for _, master, _ in components if master not in sizes})
    if unknown:
        failures.append(f"no LEF size for {len(unknown)} masters: {', '.join(unknown[:5])}")
    unplaced = [name for name, _, status in components if status == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} components unplaced: {', '.join(unplaced[:3])}")

    # Fill and decap are left out, taps counted, as in the sign-off placement figures.
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    for _, master, _ in components:
        if master not in sizes or master.startswith(FILL_PREFIXES):
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
            cells += 1
    if cells == 0:
        failures.append("no placed cell")

    left, bottom, right, top = core
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * (cell_area + macro_area) / core_area if core_area > 0 else 0.0
    print(f"FIGURE core_width_um {right - left:.2f}")
    print(f"FIGURE core_height_um {top - bottom:.2f}")
    print(f"FIGURE core_area_um2 {core_area:.1f}")
    print(f"FIGURE cells {cells}")
    print(f"FIGURE cell_area_um2 {cell_area:.1f}")
    print(f"FIGURE macros {macros}")
    print(f"FIGURE macro_area_um2 {macro_area:.1f}")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    for name, value in bound.items():
        print(f"FIGURE utilization_{name}_pct {value:g}")
    passed, limit = within_bound(utilization, bound)
    if not passed:
        failures.append(f"utilization {utilization:.2f}% against {limit}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

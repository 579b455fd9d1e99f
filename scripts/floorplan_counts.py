#!/usr/bin/env python3
"""Placed cell area by floorplan region and nets across the macro columns and rows, from a placed DEF."""
import argparse
import glob
import re
import sys
from collections import Counter

SKIPPED = ("fakeram", "TAPCELL", "DECAP", "FILLER")
BANK = "fakeram7_256x256"


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        master = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    banks = []
    for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", components):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        places[name] = (master, x, y, match.group(5))
        if master == BANK:
            banks.append((x, y))
    if len(banks) != 8:
        sys.exit(f"floorplan_counts: {args.def_path} holds {len(banks)} banks, not 8")

    # REGIONS
    width, height = sizes[BANK]
    columns = sorted({x for x, _ in banks})
    rows = sorted({y for _, y in banks})
    south_row, north_row = (rows[0], rows[0] + height), (rows[1], rows[1] + height)
    edges = [(x, x + width) for x in columns]
    gaps = {"channel 0": (edges[0][1], edges[1][0]), "pair gap": (edges[1][1], edges[2][0]),
            "channel 1": (edges[2][1], edges[3][0])}

    def band(y):
        if y >= north_row[1]:
            return "north band"
        if y >= north_row[0]:
            return "north row"
        if y >= south_row[1]:
            return "spine"
        if y >= south_row[0]:
            return "south row"
        return "south band"

    def region(x, y):
        where = band(y)
        if where in ("north band", "south band", "spine"):
            if where == "spine" and edges[0][0] <= x < edges[3][1]:
                return "spine"
            if where != "spine":
                return where
        if x < edges[0][0]:
            return "west band"
        if x >= edges[3][1]:
            return "east band"
        for gap, (left, right) in gaps.items():
            if left <= x < right:
                return f"{gap} ({where.split()[0]})"
        return "over a macro"

    area, count = Counter(), Counter()
    for name, (master, x, y, _) in places.items():
        if master.startswith(SKIPPED):
            continue
        cell_width, cell_height = sizes[master]
        where = region(x + cell_width / 2, y + cell_height / 2)
        area[where] += cell_width * cell_height
        count[where] += 1
    print("# placed cell area by region (taps, fill and decaps left out)")
    for where in sorted(area):
        print(f"{where:22s} {count[where]:7d} cells {area[where]:9.1f} um2")
    print(f"{'total':22s} {sum(count.values()):7d} cells {sum(area.values()):9.1f} um2")

    # NETS
    # A net's pins are taken at its cells' origins, and at a macro's pin edge, half way up.
    pins = {}
    pin_text = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin_text, re.S):
        pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    boxes = []
    for block in text[text.index("\nNETS"):text.index("END NETS")].split(";"):
        head = re.search(r"- (\S+)", block)
        if not head:
            continue
        points = []
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0].split("+ USE")[0]):
            if owner == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif owner in places:
                master, x, y, orient = places[owner]
                if master.startswith("fakeram"):
                    macro_width, macro_height = sizes[master]
                    points.append((x + macro_width if orient in ("FN", "S") else x, y + macro_height / 2))
                else:
                    points.append((x, y))
        if len(points) > 1:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            boxes.append((min(xs), max(xs), min(ys), max(ys)))

    print("# nets across a vertical line, by the band of the net's middle")
    names = ("north band", "north row", "spine", "south row", "south band")
    print(f"{'line':22s} " + " ".join(f"{name:>10s}" for name in names))
    lines = [("west band | column 0", edges[0][0]), ("channel 0", sum(gaps["channel 0"]) / 2),
             ("pair gap", sum(gaps["pair gap"]) / 2), ("channel 1", sum(gaps["channel 1"]) / 2),
             ("column 3 | east band", edges[3][1])]
    for label, line in lines:
        across = Counter(band((y0 + y1) / 2) for x0, x1, y0, y1 in boxes if x0 < line < x1)
        print(f"{label:22s} " + " ".join(f"{across[name]:10d}" for name in names))
    print("# nets across a horizontal line")
    for label, line in (("north band | north row", north_row[1]), ("north row | spine", north_row[0]),
                        ("spine | south row", south_row[1]), ("south row | south band", south_row[0])):
        print(f"{label:22s} {sum(1 for x0, x1, y0, y1 in boxes if y0 < line < y1):10d}")


if __name__ == "__main__":
    main()

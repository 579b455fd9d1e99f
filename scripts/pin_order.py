#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_pins import edge_of, read_pins, relative


def main():
    parser = argparse.ArgumentParser(description="Pin order of a placed block, by edge, from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    unplaced = sorted(name for name, boxes in pins.items() if boxes is None)
    if unplaced:
        print("unplaced pins: " + " ".join(unplaced[:10]))
        return 1

    rows = []
    for name, boxes in pins.items():
        edge = edge_of(boxes, die)
        layer, x, y = relative(boxes, die, edge)[0][:3]
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name, layer, x / units, y / units))

    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    lines = ["# pin order of %s, offsets in um; west, east and north from the north-west corner, south from the south-west corner"
             % Path(args.def_file).name,
             "# edge  pin  layer  x  y"]
    for edge, _, name, layer, x, y in sorted(rows, key=lambda row: (order[row[0]], row[1], row[2])):
        lines.append("%s %s %s %.3f %.3f" % (edge, name, layer, x, y))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("FIGURE pins %d" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())

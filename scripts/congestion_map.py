#!/usr/bin/env python3
"""Congestion map of a global route, from its guide file, drawn over the macros of the placed DEF."""
import argparse
import re
import sys
import tempfile
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# TRACKS
# Tracks per um of each routing layer and its direction, less the supply straps' share on M5 and M6,
# and the share that the route stage's adjustment of 0.25 leaves to signals.
TRACKS_PER_UM = {"M2": 25.9, "M3": 27.8, "M4": 20.8, "M5": 20.8 * 0.94, "M6": 15.6 * 0.86, "M7": 15.6}
HORIZONTAL = {"M2", "M4", "M6"}
MACRO_BLOCKED = {"M2", "M3", "M4"}
ADJUSTED = 0.75
COLOURS = [0x2040a0, 0x2080c0, 0x20b0a0, 0x60c040, 0xc0d020, 0xf0a020, 0xf06020, 0xe02020, 0xff00ff]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeram7_256x32": (8.36, 42.0)}
    macros = []
    for match in re.finditer(r"- \S+ (fakeram7_\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text):
        width, height = sizes[match.group(1)]
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        macros.append((x, y, x + width, y + height))
    return units, die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--bin-um", type=float, default=6.0)
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_path)
    size = args.bin_um
    usage = {"h": defaultdict(float), "v": defaultdict(float)}
    guides = 0
    for line in open(args.guide):
        fields = line.split()
        if len(fields) != 5:
            continue
        layer = fields[4]
        if layer not in TRACKS_PER_UM:
            continue
        x0, y0, x1, y1 = (int(value) / units for value in fields[:4])
        guides += 1
        direction = "h" if layer in HORIZONTAL else "v"
        start, end = (x0, x1) if direction == "h" else (y0, y1)
        middle = (y0 + y1) / 2 if direction == "h" else (x0 + x1) / 2
        if end - start < 0.6:
            continue
        # Each um of wire along a bin uses one track of that bin for that length.
        position = start
        while position < end - 1e-6:
            step = min(end, (int(position / size) + 1) * size) - position
            key = (int(position / size), int(middle / size)) if direction == "h" else (int(middle / size), int(position / size))
            usage[direction][key] += step
            position += step
    if guides == 0:
        sys.exit(f"congestion_map: no guide read from {args.guide}")

    def covered(bx, by):
        left, bottom = bx * size, by * size
        return any(left >= m[0] and left + size <= m[2] and bottom >= m[1] and bottom + size <= m[3] for m in macros)

    ratios = {}
    columns, rows = int(die[2] / size) + 1, int(die[3] / size) + 1
    for bx in range(columns):
        for by in range(rows):
            over_macro = covered(bx, by)
            for direction in ("h", "v"):
                layers = [l for l in TRACKS_PER_UM if (l in HORIZONTAL) == (direction == "h")]
                capacity = sum(TRACKS_PER_UM[l] for l in layers if not (over_macro and l in MACRO_BLOCKED)) * size * size * ADJUSTED
                ratios[(bx, by, direction)] = usage[direction][(bx, by)] / capacity if capacity else 0.0

    worst = sorted(ratios.items(), key=lambda item: -item[1])[: args.top]
    for (bx, by, direction), ratio in worst:
        print(f"bin x {bx * size:6.1f} y {by * size:6.1f} {'horizontal' if direction == 'h' else 'vertical'} {ratio * 100:5.1f}% of adjusted tracks")
    for direction in ("h", "v"):
        values = [r for (bx, by, d), r in ratios.items() if d == direction]
        print(f"{'horizontal' if direction == 'h' else 'vertical'}: mean {sum(values) / len(values) * 100:.1f}%, "
              f"bins over 90% {sum(1 for r in values if r > 0.9)}, over 100% {sum(1 for r in values if r > 1.0)}")

    # PICTURE
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = [layout.layer(100 + index, 0) for index in range(len(COLOURS))]
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    top.shapes(outline).insert(db.DBox(*die))
    for macro in macros:
        top.shapes(macro_layer).insert(db.DBox(*macro))
    for bx in range(columns):
        for by in range(rows):
            ratio = max(ratios[(bx, by, "h")], ratios[(bx, by, "v")])
            level = min(len(COLOURS) - 1, int(ratio * 8))
            top.shapes(layers[level]).insert(db.DBox(bx * size, by * size, (bx + 1) * size, (by + 1) * size))
    scratch = tempfile.NamedTemporaryFile(suffix=".gds")
    layout.write(scratch.name)
    view = lay.LayoutView()
    view.load_layout(scratch.name, True)
    view.clear_layers()
    for index, colour in enumerate(COLOURS):
        props = lay.LayerPropertiesNode()
        props.source = f"{100 + index}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for source, colour in (("2/0", 0xffffff), ("1/0", 0xffffff)):
        props = lay.LayerPropertiesNode()
        props.source = source
        props.frame_color = colour
        props.dither_pattern = 1
        props.width = 2
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 800, 800)
    print(f"wrote {args.png}; colour steps of 12.5% of the adjusted tracks, magenta over 100%")


if __name__ == "__main__":
    main()

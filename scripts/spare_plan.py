#!/usr/bin/env python3
"""Spare-cell cluster centres from the registers of a placed layout in the same floorplan."""
import argparse
import math
import random
import re
import sys

CONTROL_UNITS = ("u_decoder.", "u_apb.", "u_buffer_control.", "u_classifier.", "u_pilot.")
REGISTER_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
MACRO_MASTERS = re.compile(r"^fakeram")
SPARE_PREFIX = "spare_"


def read_def(path):
    units = None
    die = None
    registers = []
    macros = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if not found:
                continue
            name, master, x, y = found.groups()
            name = name.replace("\\", "")
            if MACRO_MASTERS.match(master):
                macros.append((master, int(x), int(y)))
            elif REGISTER_MASTERS.match(master) and not name.startswith(SPARE_PREFIX):
                registers.append((name, int(x), int(y)))
    if units is None or die is None or not registers:
        sys.exit(f"spare_plan: {path} has no units, die area or placed registers")
    return units, die, registers, macros


def macro_boxes(macros, lef_sizes, units, halo):
    boxes = []
    for master, x, y in macros:
        width, height = lef_sizes[master]
        boxes.append((x / units - halo, y / units - halo,
                      x / units + width + halo, y / units + height + halo))
    return boxes


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef_file:
            for line in lef_file:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def outside(point, boxes, core):
    x, y = point
    x = min(max(x, core[0]), core[2])
    y = min(max(y, core[1]), core[3])
    for left, bottom, right, top in boxes:
        if left < x < right and bottom < y < top:
            moves = [(left - 1.0, y), (right + 1.0, y), (x, bottom - 1.0), (x, top + 1.0)]
            moves = [move for move in moves if core[0] <= move[0] <= core[2] and core[1] <= move[1] <= core[3]]
            x, y = min(moves, key=lambda move: abs(move[0] - point[0]) + abs(move[1] - point[1]))
    return x, y


def read_plan(path):
    centres = [(float(x), float(y)) for x, y in re.findall(r"\{(-?[\d.]+) (-?[\d.]+)\}", open(path).read())]
    if not centres:
        sys.exit(f"spare_plan: {path} has no cluster centres")
    return centres


def weighted_kmeans(points, count, seed, rounds=60):
    generator = random.Random(seed)
    centres = []
    for _ in range(count):
        distances = [min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) * weight if centres else weight
                     for x, y, weight in points]
        pick = generator.uniform(0, sum(distances))
        for (x, y, _), distance in zip(points, distances):
            pick -= distance
            if pick <= 0:
                centres.append((x, y))
                break
        else:
            centres.append(points[-1][:2])
    for _ in range(rounds):
        sums = [[0.0, 0.0, 0.0] for _ in centres]
        for x, y, weight in points:
            nearest = min(range(len(centres)),
                          key=lambda index: (x - centres[index][0]) ** 2 + (y - centres[index][1]) ** 2)
            sums[nearest][0] += x * weight
            sums[nearest][1] += y * weight
            sums[nearest][2] += weight
        centres = [(sx / sw, sy / sw) if sw > 0 else centre for (sx, sy, sw), centre in zip(sums, centres)]
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of a layout in this floorplan")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--datapath-weight", type=float, default=0.2,
                        help="weight of a datapath register against a control register's 1")
    parser.add_argument("--halo", type=float, default=4.0, help="um kept clear around each macro")
    parser.add_argument("--margin", type=float, default=6.0, help="um kept clear inside the die edge")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cover-um", type=float,
                        help="add a cluster at the control register farthest from every centre until none is farther")
    parser.add_argument("--keep", help="an earlier plan whose centres are kept in place of the means")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, registers, macros = read_def(arguments.def_path)
    boxes = macro_boxes(macros, read_lef_sizes(arguments.lef), units, arguments.halo)
    core = (die[0] / units + arguments.margin, die[1] / units + arguments.margin,
            die[2] / units - arguments.margin, die[3] / units - arguments.margin)
    points = []
    control = 0
    for name, x, y in registers:
        is_control = name.startswith(CONTROL_UNITS)
        control += is_control
        points.append((x / units, y / units, 1.0 if is_control else arguments.datapath_weight))
    points.sort()
    if arguments.keep:
        centres = read_plan(arguments.keep)
    else:
        centres = [outside(centre, boxes, core) for centre in weighted_kmeans(points, arguments.clusters, arguments.seed)]

    # COVER
    # The means leave lone control registers far from every centre, such as a channel's capture
    # registers, so a cluster is added at the farthest one until each lies within the distance.
    added = 0
    if arguments.cover_um:
        control_points = [(x / units, y / units) for name, x, y in registers if name.startswith(CONTROL_UNITS)]
        while True:
            distance, farthest = max((min(math.hypot(x - cx, y - cy) for cx, cy in centres), (x, y))
                                     for x, y in control_points)
            if distance <= arguments.cover_um:
                break
            centres.append(outside(farthest, boxes, core))
            added += 1
    centres = sorted(centres, key=lambda centre: (-centre[1], centre[0]))

    with open(arguments.out, "w") as plan:
        plan.write(f"# Generated by scripts/spare_plan.py from the registers of {arguments.def_path}\n")
        cover = f", {added} more within {arguments.cover_um:g} um of every control register" if arguments.cover_um else ""
        if arguments.keep:
            plan.write(f"# ({control} control registers, the {len(centres) - added} centres of {arguments.keep}{cover}).\n")
        else:
            plan.write(f"# ({control} control and {len(registers) - control} datapath registers, datapath weight "
                       f"{arguments.datapath_weight}, {arguments.clusters} clusters{cover}, seed {arguments.seed}).\n")
        plan.write("set spare_clusters {\n")
        for x, y in centres:
            plan.write(f"  {{{x:.2f} {y:.2f}}}\n")
        plan.write("}\n")
    print(f"spare_plan: {len(centres)} cluster centres ({added} added to cover) from {control} control and "
          f"{len(registers) - control} datapath registers, written to {arguments.out}")


if __name__ == "__main__":
    main()

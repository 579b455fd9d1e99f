#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# DEF orientation as a map of a shape's offset (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins_section):
        raise ValueError("no UNITS, DIEAREA or PINS")
    units = int(units.group(1))
    die = tuple(int(v) for v in die.groups())

    pins = {}
    for statement in pins_section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name or "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        if not place or not shapes:
            pins[name.group(1)] = None
            continue
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        boxes = []
        for layer, *corners in shapes:
            ax, ay = turn(int(corners[0]), int(corners[1]))
            bx, by = turn(int(corners[2]), int(corners[3]))
            boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        pins[name.group(1)] = sorted(boxes)
    return units, die, pins


def edge_of(boxes, die):
    left, bottom, right, top = die
    _, x0, y0, x1, y1 = boxes[0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


# West, east and north pins are taken from the north-west corner, south pins from the south-west one.
def relative(boxes, die, edge):
    left, bottom, _, top = die
    if edge == "south":
        return [(layer, x0 - left, y0 - bottom, x1 - left, y1 - bottom) for layer, x0, y0, x1, y1 in boxes]
    return [(layer, x0 - left, top - y1, x1 - left, top - y0) for layer, x0, y0, x1, y1 in boxes]


# Span of a pin along its edge, from the north end of a west or east edge and the west end of the others
def span_along(boxes, die, edge):
    shapes = relative(boxes, die, edge)
    if edge in ("west", "east"):
        return min(box[2] for box in shapes), max(box[4] for box in shapes)
    return min(box[1] for box in shapes), max(box[3] for box in shapes)


def edge_orders(pins, die):
    orders = {}
    for name, boxes in pins.items():
        edge = edge_of(boxes, die)
        start, end = span_along(boxes, die, edge)
        orders.setdefault(edge, []).append((start + end, name))
    return {edge: [name for _, name in sorted(rows)] for edge, rows in orders.items()}


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of the full outline and another layout.")
    parser.add_argument("--full", required=True, help="DEF of the full outline")
    parser.add_argument("--short", required=True, help="DEF of the layout held to it")
    parser.add_argument("--order-only", action="store_true",
                        help="compare the edge and the order along it, not the offsets")
    parser.add_argument("--middle-pct", type=float,
                        help="share of each edge, centred, that the second layout's pins must lie in")
    args = parser.parse_args()

    outlines = {}
    for label, path in (("full", args.full), ("short", args.short)):
        if not Path(path).is_file():
            print(f"FAIL missing {path}")
            return 1
        try:
            outlines[label] = read_pins(path)
        except ValueError as error:
            print(f"FAIL {path}: {error}")
            return 1

    failures = []
    (full_units, full_die, full_pins), (short_units, short_die, short_pins) = outlines["full"], outlines["short"]
    if full_units != short_units:
        print(f"FAIL the DEFs have {full_units} and {short_units} units to the micron")
        return 1
    print(f"FIGURE full_die_width_um {(full_die[2] - full_die[0]) / full_units:.3f}")
    print(f"FIGURE full_die_height_um {(full_die[3] - full_die[1]) / full_units:.3f}")
    print(f"FIGURE short_die_width_um {(short_die[2] - short_die[0]) / short_units:.3f}")
    print(f"FIGURE short_die_height_um {(short_die[3] - short_die[1]) / short_units:.3f}")

    unplaced = sorted(name for pins in (full_pins, short_pins) for name, boxes in pins.items() if boxes is None)
    if unplaced:
        failures.append(f"{len(unplaced)} pins without a placed shape: {', '.join(unplaced[:5])}")
    only_full = sorted(set(full_pins) - set(short_pins))
    only_short = sorted(set(short_pins) - set(full_pins))
    if only_full or only_short:
        failures.append(f"{len(only_full)} pins only in the full outline {only_full[:3]}, "
                        f"{len(only_short)} only in the short one {only_short[:3]}")

    edges = Counter()
    moved = []
    for name in sorted(set(full_pins) & set(short_pins)):
        full_boxes, short_boxes = full_pins[name], short_pins[name]
        if full_boxes is None or short_boxes is None:
            continue
        full_edge, short_edge = edge_of(full_boxes, full_die), edge_of(short_boxes, short_die)
        if full_edge != short_edge:
            moved.append(f"{name} ({full_edge} to {short_edge})")
            continue
        edges[full_edge] += 1
        if args.order_only:
            continue
        if relative(full_boxes, full_die, full_edge) != relative(short_boxes, short_die, short_edge):
            layer, x0, y0, *_ = relative(short_boxes, short_die, short_edge)[0]
            full_layer, full_x0, full_y0, *_ = relative(full_boxes, full_die, full_edge)[0]
            moved.append(f"{name} ({full_edge} {full_layer} {full_x0 / full_units:.3f},{full_y0 / full_units:.3f} "
                         f"to {layer} {x0 / short_units:.3f},{y0 / short_units:.3f})")

    for edge in ("west", "east", "north", "south"):
        print(f"FIGURE {edge}_pins {edges[edge]}")
    print(f"FIGURE pins_compared {sum(edges.values())}")
    if args.order_only:
        print(f"FIGURE pins_off_edge {len(moved)}")
        if moved:
            failures.append(f"{len(moved)} pins on another edge: {'; '.join(moved[:5])}")
    else:
        print(f"FIGURE pins_moved {len(moved)}")
        if moved:
            failures.append(f"{len(moved)} pins differ between the outlines: {'; '.join(moved[:5])}")

    # Both lists hold the same pins once every pin is placed and keeps its edge.
    if args.order_only and not (unplaced or only_full or only_short or moved):
        full_orders = edge_orders(full_pins, full_die)
        short_orders = edge_orders(short_pins, short_die)
        out_of_order = 0
        for edge in ("west", "east", "north", "south"):
            pairs = list(zip(full_orders.get(edge, []), short_orders.get(edge, [])))
            wrong = [index for index, (full_name, short_name) in enumerate(pairs) if full_name != short_name]
            out_of_order += len(wrong)
            if wrong:
                full_name, short_name = pairs[wrong[0]]
                failures.append(f"{len(wrong)} {edge} pins out of order, first at place {wrong[0] + 1} "
                                f"({full_name} in the full outline, {short_name} here)")
        print(f"FIGURE pins_out_of_order {out_of_order}")

    if args.middle_pct is not None:
        left, bottom, right, top = short_die
        margin = (100.0 - args.middle_pct) / 200.0
        outside = []
        for name, boxes in sorted(short_pins.items()):
            if boxes is None:
                continue
            edge = edge_of(boxes, short_die)
            length = top - bottom if edge in ("west", "east") else right - left
            start, end = span_along(boxes, short_die, edge)
            if start < margin * length or end > (1 - margin) * length:
                outside.append(f"{name} ({edge} {start / short_units:.3f} to {end / short_units:.3f} um "
                               f"of {length / short_units:.3f})")
        print(f"FIGURE middle_pct {args.middle_pct:g}")
        print(f"FIGURE pins_outside_middle {len(outside)}")
        if outside:
            failures.append(f"{len(outside)} pins outside the middle {args.middle_pct:g}% of their edge: "
                            f"{'; '.join(outside[:5])}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\([^)]*\)|\S+")
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(ValueError):
    pass


def path_length(tokens, start, net):
    """Centre-line length of one DEF path, and the index of the token after it."""
    index = start + 2  # past the layer
    last = None
    drawn = True
    length = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("+", "NEW", ";"):
            break
        if word[0] == "(":
            values = word[1:-1].split()
            if len(values) < 2:
                raise Unreadable(f"net {net}: point {word}")
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                raise Unreadable(f"net {net}: point {word}") from None
            if last is not None and drawn:
                if x != last[0] and y != last[1]:
                    raise Unreadable(f"net {net}: diagonal wire to {word}")
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            drawn = True
        elif word == "RECT":
            index += 1
            if index >= len(tokens) or tokens[index][0] != "(":
                raise Unreadable(f"net {net}: RECT without a box")
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif word == "VIRTUAL":
            drawn = False
        elif word != "TAPER":
            # a via, which adds no wire
            if last is None:
                raise Unreadable(f"net {net}: via {word} before any point")
        index += 1
    return length, index


def read_nets(path):
    """Routed length of every non-supply net, and the names of those on an SI pin."""
    units = None
    lengths = {}
    routed = set()
    scan_nets = set()
    in_nets = False
    seen_nets = False
    entry = []

    def finish(text):
        tokens = TOKEN.findall(text)
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable(f"net entry {text[:60]!r}")
        name = tokens[1]
        index = 2
        on_scan = False
        while index < len(tokens) and tokens[index][0] == "(":
            pin = tokens[index][1:-1].split()
            if len(pin) >= 2 and pin[0] != "PIN" and pin[-1] == "SI":
                on_scan = True
            index += 1
        use = "SIGNAL"
        length = 0
        has_route = False
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword == "USE":
                    use = tokens[index + 2]
                    index += 3
                elif keyword in PATH_STARTS:
                    part, index = path_length(tokens, index + 1, name)
                    length += part
                    has_route = True
                else:
                    index += 2
            elif word == "NEW":
                part, index = path_length(tokens, index, name)
                length += part
                has_route = True
            else:
                index += 1
        if use in SUPPLY_USES:
            return
        lengths[name] = length
        if has_route:
            routed.add(name)
        if on_scan:
            scan_nets.add(name)

    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif re.match(r"NETS \d+ ;", line):
                    in_nets = True
                    seen_nets = True
                continue
            if line.startswith("END NETS"):
                if entry:
                    raise Unreadable("NETS section ends inside a net")
                in_nets = False
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                finish(" ".join(entry))
                entry = []
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    if not seen_nets:
        raise Unreadable("no NETS section")
    if in_nets:
        raise Unreadable("no END NETS")
    return units, lengths, routed, scan_nets


def figures(path):
    units, lengths, routed, scan_nets = read_nets(path)
    if not lengths:
        raise Unreadable("no signal net")
    if not scan_nets:
        raise Unreadable("no net reaches an SI pin")
    if not routed:
        raise Unreadable("no routed net")
    unrouted_scan = sorted(scan_nets - routed)
    if unrouted_scan:
        raise Unreadable(f"{len(unrouted_scan)} scan-input nets have no routing, such as {unrouted_scan[0]}")
    return {
        "scan_nets": len(scan_nets),
        "scan_um": sum(lengths[name] for name in scan_nets) / units,
        "nets": len(lengths),
        "wire_um": sum(lengths.values()) / units,
    }


def main():
    parser = argparse.ArgumentParser(description="Scan-input and total routed wire of the short outline against the full one.")
    parser.add_argument("--full", required=True, help="final DEF of the full outline")
    parser.add_argument("--short", required=True, help="final DEF of the short outline")
    parser.add_argument("--scan-excess-pct", type=float, default=10.0,
                        help="most the short outline's scan-input wire may exceed the full one's")
    parser.add_argument("--wire-excess-pct", type=float, default=5.0,
                        help="most the short outline's total wire may exceed the full one's")
    args = parser.parse_args()

    results = {}
    for outline, path in (("full", args.full), ("short", args.short)):
        if not Path(path).is_file():
            print(f"FAIL missing {path}")
            return 1
        try:
            results[outline] = figures(path)
        except (Unreadable, OSError) as error:
            print(f"FAIL {path}: {error}")
            return 1

    for outline, result in results.items():
        print(f"FIGURE {outline}_scan_input_nets {result['scan_nets']}")
        print(f"FIGURE {outline}_scan_input_wire_um {result['scan_um']:.1f}")
        print(f"FIGURE {outline}_scan_input_mean_um {result['scan_um'] / result['scan_nets']:.2f}")
        print(f"FIGURE {outline}_signal_nets {result['nets']}")
        print(f"FIGURE {outline}_wire_um {result['wire_um']:.1f}")

    failures = []
    for label, key, bound in (("scan-input wire", "scan_um", args.scan_excess_pct),
                              ("total wire", "wire_um", args.wire_excess_pct)):
        full, short = results["full"][key], results["short"][key]
        excess = 100.0 * (short - full) / full
        print(f"FIGURE {key.replace('_um', '')}_excess_pct {excess:.2f}")
        if excess > bound:
            failures.append(f"{label} of the short outline is {excess:.1f}% over the full one's, more than {bound:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

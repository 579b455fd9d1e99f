#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_settings import read_settings, utilization_bound, within_bound

CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = 7

HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
BANK_MASTER = "fakeram7_256x256"
NORTH_ORIENTS = {"N", "FN"}  # R0, MY
SOUTH_ORIENTS = {"FS", "S"}  # MX, R180
PINS_EAST = {"FN", "S"}  # MY, R180: the pin edge turns to the east


def edge_of_port(name):
    if name.startswith("fft_"):
        return "west"
    if name.startswith(("lane_", "pilot_")):
        return "east"
    if name.startswith(("sigb_", "irq")) or (name.startswith("apb_") and name != "apb_presetn"):
        return "north"
    return "south"


def read_lef_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "routed_layers": set()}

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    row_height = None
    boxes = []
    for x, y, count, step in rows:
        boxes.append((int(x), int(y), int(x) + int(count) * int(step)))
    ys = sorted({box[1] for box in boxes})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    design["core"] = [min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
                      max(b[2] for b in boxes) / units, (max(b[1] for b in boxes) + row_height) / units]

    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)

    for statement in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if name and layer and place and not (use and use.group(1) in ("POWER", "GROUND")):
            design["pins"][name.group(1)] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    for statement in section(text, "NETS").split(";"):
        name = re.search(r"- (\S+)", statement)
        if not name:
            continue
        design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return design


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)", line)
        if header:
            chains.append({"clock": header.group(2), "length": int(header.group(3)),
                           "in": header.group(4), "out": header.group(5), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    return chains


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_utilization(checker, design, sizes, bound):
    left, bottom, right, top = design["core"]
    core_area = (right - left) * (top - bottom)
    missing = sorted({c[0] for c in design["components"].values() if c[0] not in sizes})
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values() if c[0] in sizes)
    utilization = 100.0 * used / core_area
    detail = f"{utilization:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core"
    if missing:
        checker.report("utilization", False, f"no LEF size for {', '.join(missing[:5])}")
    else:
        passed, limit = within_bound(utilization, bound)
        checker.report("utilization", passed, f"{detail}, {limit}")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def check_macros(checker, design, sizes, settings):
    boxes = macro_boxes(design, sizes)
    halo = float(settings["macro_halo"][0])
    channel = float(settings["channel_width"][0])
    left, bottom, right, top = design["core"]
    middle = (bottom + top) / 2

    checker.report("macro count", len(boxes) == 10, f"{len(boxes)} macros")

    turned = [n for n, b in boxes.items() if b[1] in ("E", "W", "FE", "FW")]
    checker.report("macro turns", not turned, f"{len(turned)} turned by 90 degrees")

    wrong_row = []
    wrong_face = []
    pairs = defaultdict(dict)
    for name, box in boxes.items():
        match = re.search(r"g_buffer\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]", name)
        if box[0] == BANK_MASTER and match:
            pairs[match.group(2)][match.group(1)] = box
    for bank, pair in sorted(pairs.items()):
        west, east = pair.get("0"), pair.get("1")
        if west is None or east is None:
            wrong_face.append(bank)
            continue
        for box in (west, east):
            if box[1] not in (NORTH_ORIENTS if (box[3] + box[5]) / 2 > middle else SOUTH_ORIENTS):
                wrong_row.append(bank)
        gap = east[2] - west[4]
        if west[1] not in PINS_EAST or east[1] in PINS_EAST or abs(west[3] - east[3]) > 1.0 or not channel - 1.0 <= gap <= channel + 1.0:
            wrong_face.append(bank)
    checker.report("bank orientations", len(pairs) == 4 and not wrong_row,
                   f"{len(pairs)} bank pairs, north row R0/MY, south row MX/R180, {len(wrong_row)} wrong")
    checker.report("bank channels", not wrong_face,
                   f"buffer 0 west and buffer 1 east of a {channel} um channel, pins facing it; {len(wrong_face)} pairs wrong")

    outside = [n for n, b in boxes.items() if b[2] < left or b[3] < bottom or b[4] > right or b[5] > top]
    checker.report("macros inside core", not outside, f"{len(outside)} outside")

    overlaps = []
    names = sorted(boxes)
    for i, name in enumerate(names):
        for other in names[i + 1:]:
            a, b = boxes[name], boxes[other]
            if a[2] < b[4] and b[2] < a[4] and a[3] < b[5] and b[3] < a[5]:
                overlaps.append((name, other))
    checker.report("macro overlaps", not overlaps, f"{len(overlaps)} overlapping pairs")

    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram") or master not in sizes:
            continue
        width, height = sizes[master]
        for _, _, x0, y0, x1, y1 in boxes.values():
            if x < x1 + halo - 0.001 and x + width > x0 - halo + 0.001 and y < y1 + halo - 0.001 and y + height > y0 - halo + 0.001:
                intruders += 1
                break
    checker.report("macro keep-outs", intruders == 0, f"{intruders} cells within {halo} um of a macro")


def check_pins(checker, design, settings):
    die_left, die_bottom, die_right, die_top = design["die"]
    core_left, core_bottom, core_right, core_top = design["core"]
    # Every core is square before its south trim, so the full height is the core width.
    core_width = core_right - core_left
    full_height = core_width
    low, high = (float(v) for v in settings["side_window"])
    # Without a scan window of their own, the scan pins are spread over the whole core width.
    scan_low, scan_high = (float(v) for v in settings.get("scan_window", ["0", "1"]))
    wrong_side, wrong_layer, outside_window, scan_pins, outside_scan = [], [], [], [], []
    for name, (layer, x, y) in design["pins"].items():
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        side = min(distances, key=distances.get)
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        if side != edge_of_port(base):
            wrong_side.append(name)
        if (side in ("west", "east")) != (layer in HORIZONTAL):
            wrong_layer.append(name)
        if side in ("west", "east"):
            depth = (core_top - y) / full_height
            if not low <= depth <= high:
                outside_window.append(name)
        if side == "south" and base in ("scan_in", "scan_out"):
            scan_pins.append(name)
            if not scan_low <= (x - core_left) / core_width <= scan_high:
                outside_scan.append(name)
    checker.report("pin sides", not wrong_side and bool(design["pins"]),
                   f"{len(design['pins'])} pins, {len(wrong_side)} on the wrong side {wrong_side[:3]}")
    checker.report("pin layers", not wrong_layer, f"{len(wrong_layer)} on a layer across their edge")
    checker.report("pin window", not outside_window,
                   f"{len(outside_window)} west or east pins outside {low * 100:g}% to {high * 100:g}% of the full core height")
    checker.report("scan pin window", bool(scan_pins) and not outside_scan,
                   f"{len(outside_scan)} of {len(scan_pins)} south scan pins outside {scan_low * 100:g}% to "
                   f"{scan_high * 100:g}% of the core width {outside_scan[:3]}")


def check_outline(checker, design, settings, full):
    die_left, die_bottom, die_right, die_top = design["die"]
    width, height = die_right - die_left, die_top - die_bottom
    trim = float(settings.get("south_trim", ["0"])[0])
    if full is None:
        checker.report("outline", trim == 0 and abs(width - height) < 0.001,
                       f"die {width:.3f} x {height:.3f} um, square with no south trim")
        return
    full_left, full_bottom, full_right, full_top = full["die"]
    full_width, full_height = full_right - full_left, full_top - full_bottom
    checker.report("outline width", abs(width - full_width) < 0.001,
                   f"die {width:.3f} um wide, the full outline {full_width:.3f} um")
    # The trim takes the south share of the full die height, rounded up to whole row pairs.
    pair = 0.54
    ceiling = (1 - trim) * full_height
    pairs = (full_height - height) / pair
    fits = height <= ceiling + 0.0005 and height > ceiling - pair + 0.0005 and abs(pairs - round(pairs)) < 0.001
    checker.report("outline height", fits,
                   f"die {height:.3f} um tall, at most {ceiling:.3f} um ({(1 - trim) * 100:g}% of {full_height:.3f}) "
                   f"and {full_height - height:.3f} um below it in whole row pairs of {pair} um")


def clock_root(net, drivers, inputs, port_nets, limit=64):
    for _ in range(limit):
        if net in port_nets:
            return port_nets[net]
        driver = drivers.get(net)
        if driver is None or driver not in inputs:
            return None
        net = inputs[driver]
    return None


def check_scan(checker, design, chains):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    port_nets = {}
    drivers = {}
    clock_inputs = {}
    for net, terminals in nets.items():
        for component, pin in terminals:
            if component == "PIN":
                port_nets[net] = pin
            else:
                pin_net[(component, pin)] = net
                if pin in ("Y", "GCLK"):
                    drivers[net] = component
                if pin in ("A", "CLK") and components.get(component, ("",))[0].startswith(("BUF", "INV", "ICG", "CKINV")):
                    clock_inputs[component] = net

    checker.report("chain count", len(chains) == CHAIN_COUNT, f"{len(chains)} chains")

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    listed = Counter(flop for chain in chains for flop in chain["flops"])
    repeated = [flop for flop, count in listed.items() if count > 1]
    unlisted = scan_flops - set(listed)
    checker.report("chain membership", not repeated and not unlisted and set(listed) <= scan_flops,
                   f"{len(scan_flops)} scan flops, {len(unlisted)} on no chain, {len(repeated)} on two")

    loads = defaultdict(list)
    for (component, pin), net in pin_net.items():
        loads[net].append((component, pin))

    # Repair may put buffers and inverters into a chain net.
    def reach(net):
        found = {net}
        frontier = [net]
        while frontier:
            for component, pin in loads[frontier.pop()]:
                if pin == "A" and components[component][0].startswith(("BUF", "INV", "HB")):
                    driven = pin_net.get((component, "Y"))
                    if driven and driven not in found:
                        found.add(driven)
                        frontier.append(driven)
        return found

    broken = []
    mixed = []
    flops_per_clock = Counter()
    chains_per_clock = Counter()
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        chains_per_clock[chain["clock"]] += 1
        flops_per_clock[chain["clock"]] += len(flops)
        previous = next((net for net, port in port_nets.items() if port == chain["in"]), None)
        for flop in flops:
            if previous is None or pin_net.get((flop, "SI")) not in reach(previous):
                broken.append(f"{index}:{flop}")
                break
            previous = pin_net.get((flop, "QN"))
        out_net = next((net for net, port in port_nets.items() if port == chain["out"]), None)
        gate = drivers.get(out_net)
        # Each scan output has a port buffer after its gate.
        while gate is not None and components[gate][0].startswith("BUF"):
            gate = drivers.get(pin_net.get((gate, "A")))
        if gate is None or previous is None or not reach(previous) & {pin_net.get((gate, "A")), pin_net.get((gate, "B"))}:
            broken.append(f"{index}:{chain['out']}")
        roots = {clock_root(pin_net.get((flop, "CLK")), drivers, clock_inputs, port_nets) for flop in flops}
        if len(roots) != 1 or None in roots:
            mixed.append(f"{index}:{sorted(str(r) for r in roots)}")
    checker.report("chain stitching", not broken, f"{len(broken)} breaks {broken[:3]}")
    checker.report("chain clocks", not mixed, f"{len(mixed)} chains not on exactly one clock port {mixed[:2]}")

    total = sum(flops_per_clock.values())
    uneven = [clock for clock in flops_per_clock
              if chains_per_clock[clock] < 1 or abs(chains_per_clock[clock] - CHAIN_COUNT * flops_per_clock[clock] / total) > 1]
    detail = ", ".join(f"{clock} {chains_per_clock[clock]} chains for {flops_per_clock[clock]} flops" for clock in flops_per_clock)
    checker.report("chain shares", not uneven and total > 0, detail)


def check_layers(checker, design, settings):
    top = int(settings["signal_layers"][0].split("-")[1].lstrip("M"))
    checker.report("signal layer setting", top <= TOP_SIGNAL_LAYER, f"signals up to M{top}")
    high_pins = [n for n, (layer, _, _) in design["pins"].items() if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER]
    high_wires = sorted(l for l in design["routed_layers"] if int(l.lstrip("M")) > TOP_SIGNAL_LAYER)
    checker.report("signal layers used", not high_pins and not high_wires,
                   f"{len(high_pins)} pins and wires on {high_wires or 'no layer'} above M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the shared settings, then the layout's own; the last set of a name wins")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--full-def", help="the full outline's placed DEF, which a trimmed outline is held to")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        bound = utilization_bound(settings)
    except ValueError as error:
        print(f"FAIL settings: {error}")
        return 1
    sizes = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    short = float(settings.get("south_trim", ["0"])[0]) > 0
    if short and not args.full_def:
        print("FAIL outline: a trimmed outline needs the full outline's DEF (--full-def)")
        return 1
    full = read_def(args.full_def) if short else None

    checker = Checker()
    check_outline(checker, design, settings, full)
    check_utilization(checker, design, sizes, bound)
    check_macros(checker, design, sizes, settings)
    check_pins(checker, design, settings)
    check_scan(checker, design, chains)
    check_layers(checker, design, settings)
    if checker.failures:
        print(f"{checker.failures} floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

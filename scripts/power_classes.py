#!/usr/bin/env python3
"""Power of a sign-off run by kind and unit, from its power/instances.tsv and the final netlist.

Each instance's power (internal, switching of its output net, leakage) goes to a kind (SRAM macro,
register, clock gate, clock tree, hold buffer, repair buffer, logic) and a unit. Buffers go to the
unit of the net that they carry, found by tracing back to the first driver that is not a buffer, and
logic to the unit of the first register or macro that it feeds. With --base, a second run's table
is printed beside it with the difference.
"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER_CELL = re.compile(r"^(SDF|DFF)")
TREE_NAME = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_)|_repeater_\d+$")
HOLD_NAME = re.compile(r"^(hold|eco_hold)\d*")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|input|output|port_buffer|max_cap|max_length)\d*")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

UNITS = [
    ("u_decoder.u_tables.", "allocation tables"),
    ("u_decoder.u_commit.", "commit copy"),
    ("u_decoder.u_build.", "allocation build"),
    ("u_decoder.", "decoder control"),
    ("u_apb.", "APB registers"),
    ("u_fft_input.", "FFT input"),
    ("u_classifier.", "classifier"),
    ("u_steering.", "steering"),
    ("g_map[", "tone maps"),
    ("u_buffer_control.", "buffer control"),
    ("g_lane[", None),
    ("u_pilot.", "pilot"),
    ("u_rx_rst", "resets"),
    ("u_apb_rst", "resets"),
]


def clean(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    name = clean(name)
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            if unit is None:
                return "crossbar" if ".u_crossbar." in name else "scaler"
            return unit
    if name.startswith("g_buffer["):
        return "SRAM banks" if ".u_macro" in name or ".u_bank.u_gate" in name else "bank registers"
    return None


def read_netlist(path):
    """Cells by instance, and each net's driving instance."""
    cells = {}
    inputs = {}
    loads = collections.defaultdict(list)
    driver = {}
    text = Path(path).read_text()
    body = text[text.find(";") + 1:]
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, ports = match.groups()
        name = clean(name)
        cells[name] = cell
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            net = clean(net)
            if not net:
                continue
            pins[pin] = net
            is_output = pin in OUTPUT_PINS or pin.startswith("rd_out")
            if is_output:
                driver[net] = name
            else:
                loads[net].append(name)
        inputs[name] = pins
    return cells, inputs, loads, driver


def classify(instances, netlist):
    cells, inputs, loads, driver = netlist
    memo = {}

    def source_unit(name, depth=0):
        # Back through buffers to the net's first driver that is not one.
        pins = inputs.get(name, {})
        net = pins.get("A")
        if net is None or depth > 40:
            return None
        source = driver.get(net)
        if source is None:
            return "ports"
        if BUFFER_CELL.match(cells.get(source, "")) and unit_of(source) is None:
            return source_unit(source, depth + 1)
        return unit_of(source) or load_unit(source)

    def load_unit(name):
        # Forward to the first register or macro with a unit, breadth first.
        if name in memo:
            return memo[name]
        memo[name] = None
        seen = {name}
        frontier = [name]
        for _ in range(12):
            following = []
            for current in frontier:
                for pin, net in inputs.get(current, {}).items():
                    if driver.get(net) != current:
                        continue
                    for load in loads.get(net, []):
                        unit = unit_of(load)
                        if unit is not None:
                            memo[name] = unit
                            return unit
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
            if not frontier:
                break
        return None

    table = collections.defaultdict(float)
    kinds = collections.defaultdict(float)
    for row in instances:
        name = clean(row["instance"])
        cell = row["cell"]
        power = float(row["total_w"]) * 1e3
        if power == 0.0:
            continue
        if cell.startswith("fakeram"):
            kind = "SRAM macro (kit view)"
        elif cell.startswith("ICG"):
            kind = "clock gate"
        elif REGISTER_CELL.match(cell):
            kind = "register"
        elif TREE_NAME.search(name):
            kind = "clock tree"
        elif HOLD_NAME.match(name):
            kind = "hold buffer"
        elif REPAIR_NAME.match(name):
            kind = "repair buffer"
        else:
            kind = "logic"
        if kind in {"clock tree"}:
            unit = "clock tree"
        elif kind in {"repair buffer", "hold buffer"}:
            unit = source_unit(name) or "unassigned"
        else:
            unit = unit_of(name) or load_unit(name) or "unassigned"
        table[(kind, unit)] += power
        kinds[kind] += power
    return table, kinds


def load_run(signoff_dir, netlist):
    rows = list(csv.DictReader(open(Path(signoff_dir) / "power" / "instances.tsv"), delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL no instances in {signoff_dir}/power/instances.tsv")
    report = json.load(open(Path(signoff_dir) / "report.json"))
    figures = report["figures"]
    # The run, mode and corner of the power, as sign-off's power check states them.
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])}
    match = re.search(r" on the run (.+?), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not match:
        sys.exit(f"FAIL {signoff_dir}/report.json does not say which run, mode and corner gave the power")
    figures["workload"] = match.groups()
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            sys.exit(f"FAIL {signoff_dir}/report.json has no figure {key}")
    return classify(rows, read_netlist(netlist)), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off folder of the layout (build/signoff/NAME)")
    parser.add_argument("--netlist", required=True, help="its final netlist")
    parser.add_argument("--base", help="sign-off folder of the run to compare with")
    parser.add_argument("--base-netlist", help="that run's final netlist")
    parser.add_argument("--max-cell-pct", type=float,
                        help="fail where the standard cells draw more than this share of the base's")
    arguments = parser.parse_args()

    (table, kinds), figures = load_run(arguments.run, arguments.netlist)
    base_table, base_kinds, base_figures = {}, {}, None
    if arguments.base:
        if not arguments.base_netlist:
            sys.exit("FAIL --base needs --base-netlist")
        (base_table, base_kinds), base_figures = load_run(arguments.base, arguments.base_netlist)
        if base_figures["workload"] != figures["workload"]:
            sys.exit(f"FAIL the power comes from {figures['workload']} here and from {base_figures['workload']} "
                     "in the base")
    print("power of the run {}, mode {}, corner {}".format(*figures["workload"]))

    def line(label, value, base):
        if base_figures is None:
            print(f"{label:<52} {value:9.3f}")
        else:
            print(f"{label:<52} {base:9.3f} {value:9.3f} {value - base:+9.3f}")

    heading = f"{'figure (mW)':<52} {'value':>9}" if base_figures is None else \
        f"{'figure (mW)':<52} {'base':>9} {'value':>9} {'change':>9}"
    print(heading)
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        line(key, figures.get(key, float("nan")), base_figures.get(key, float("nan")) if base_figures else 0.0)
    cells = figures["power_mw"] - figures["macro_power_mw"]
    base_cells = base_figures["power_mw"] - base_figures["macro_power_mw"] if base_figures else 0.0
    line("standard cells (power_mw less macro_power_mw)", cells, base_cells)
    if base_figures:
        print(f"{'standard cells against the base':<52} {100 * cells / base_cells:8.1f}%")
        macro_view = kinds.get("SRAM macro (kit view)", 0.0)
        base_macro_view = base_kinds.get("SRAM macro (kit view)", 0.0)
        saving = base_figures["power_mw"] - figures["power_mw"]
        line("SRAM view's power (fixed macro power apart)", macro_view, base_macro_view)
        if saving > 0:
            print(f"{'share of the saving in the SRAM view':<52} {100 * (base_macro_view - macro_view) / saving:8.1f}%")
    print()
    print(heading.replace("figure (mW)", "kind (mW)  "))
    for kind in sorted(set(kinds) | set(base_kinds), key=lambda k: -max(kinds.get(k, 0), base_kinds.get(k, 0))):
        line(kind, kinds.get(kind, 0.0), base_kinds.get(kind, 0.0))
    print()
    print(heading.replace("figure (mW)", "kind / unit (mW)"))
    keys = sorted(set(table) | set(base_table), key=lambda k: -max(table.get(k, 0), base_table.get(k, 0)))
    for key in keys:
        if max(table.get(key, 0), base_table.get(key, 0)) < 0.05:
            continue
        line(f"{key[0]} / {key[1]}", table.get(key, 0.0), base_table.get(key, 0.0))

    if arguments.max_cell_pct is not None:
        if not base_figures:
            sys.exit("FAIL --max-cell-pct needs --base")
        share = 100 * cells / base_cells
        print()
        if share > arguments.max_cell_pct:
            print(f"FAIL standard cells draw {cells:.2f} mW, {share:.1f}% of the base's {base_cells:.2f} mW, "
                  f"over {arguments.max_cell_pct:g}%")
            sys.exit(1)
        print(f"PASS standard cells draw {cells:.2f} mW, {share:.1f}% of the base's {base_cells:.2f} mW, "
              f"within {arguments.max_cell_pct:g}%")


if __name__ == "__main__":
    main()

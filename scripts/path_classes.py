"""Groups setup endpoints from period_paths.tcl by the units that a path joins."""
import argparse
import csv
import re
from collections import defaultdict

UNITS = [
    ("SRAM read", r"^g_buffer\[\d\]\.u_buffer\.g_bank\[\d\]\.u_bank\.u_macro|^g_map\[\d\]\.u_map\.u_macro"),
    ("crossbar", r"^g_lane\[\d\]\.u_crossbar"),
    ("scaler", r"^g_lane\[\d\]\.u_scaler"),
    ("symbol buffer", r"^g_buffer\[\d\]\.u_buffer"),
    ("buffer control", r"^u_buffer_control"),
    ("steering", r"^u_steering"),
    ("classifier", r"^u_classifier|^u_fft_input"),
    ("pilot path", r"^u_pilot"),
    ("decoder", r"^u_decoder"),
    ("APB registers", r"^u_apb"),
    ("reset synchroniser", r"^u_(rx|apb)_rst"),
]


def unit(name):
    if "/" not in name:
        if re.match(r"^(fft|sigb)_", name):
            return "input port"
        if re.match(r"^(lane|pilot)_", name):
            return "output port"
        return "port"
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return "other"


def path_class(start, end):
    first, last = unit(start), unit(end)
    if first == "input port":
        return f"input port to {last}"
    if last == "output port":
        return f"{first} to output port"
    if first == "SRAM read":
        return f"SRAM read to {last}"
    if last == "SRAM read":
        return f"{first} to SRAM input"
    return first if first == last else f"{first} to {last}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--shift-ps", type=float, default=0.0,
                        help="added to every slack, such as the period change")
    args = parser.parse_args()
    classes = defaultdict(list)
    with open(args.paths) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            classes[path_class(row["start"], row["end"])].append((float(row["slack_ps"]) + args.shift_ps, row))
    if not classes:
        print("no endpoint")
        return
    print(f"{'class':45} {'endpoints':>9} {'worst ps':>9} {'levels':>7}  worst endpoint")
    for name, rows in sorted(classes.items(), key=lambda item: min(slack for slack, _ in item[1])):
        slack, row = min(rows, key=lambda pair: pair[0])
        print(f"{name:45} {len(rows):9d} {slack:9.1f} {row['levels']:>7}  {row['end']}")


if __name__ == "__main__":
    main()

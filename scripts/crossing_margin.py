#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from clock_tree import liberty_files, netlist_cells

CROSSINGS = ("entry", "exit", "commit")
TOGGLES = ("u_decoder.tgl_nomap", "u_decoder.tgl_frame", "u_decoder.tgl_alloc")
SINGLE_ROLES = ("alive", "alive_meta", "tgl_nomap", "nomap_meta", "tgl_frame", "frame_meta", "tgl_alloc",
                "alloc_meta", "commit_req", "request_meta")

NUMBER = r"(-?\d+(?:\.\d+)?)"
PATH_LINE = re.compile(rf"^PATH (entry|exit|commit) (early|late) (\S+) (\S+) (rise|fall) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
KNOWN_LINES = [re.compile(pattern) for pattern in (
    r"^$",
    r"^OpenSTA \S+ .*Copyright",
    r"^License GPLv3: ",
    r"^This is free software, and you are free to change and redistribute it$",
    r"^under certain conditions; type `show_copying' for details\. ?$",
    r"^This program comes with ABSOLUTELY NO WARRANTY; for details type `show_warranty'\.$",
    # The kit's Liberty has timing groups on some output pins, which the timer drops.
    r"^Warning 1212: \S+\.lib(?:\.gz)? line \d+, timing group from output port\.$",
    # Each hold search between the two clocks, whose periods have no common multiple in the timer.
    r"^Warning 1010: No common period was found between clocks rx_clk and apb_pclk\.$",
    r"^UNANNOTATED \d+$",
    r"^UNANNOTATED_DRIVER \S+$",
    r"^UNLOADED \d+$",
    r"^REGISTERS \w+ \d+$",
    r"^MISSING .*$",
    r"^CROSSING MARGIN DONE$",
)]


def register_name(instance):
    return instance.split("$")[0]


def run_session(arguments, corner, libraries, work):
    log = work / f"{corner}.log"
    environment = dict(os.environ,
                       CROSSING_LIBERTY=" ".join(str(p) for p in libraries),
                       CROSSING_NETLIST=str(Path(arguments.netlist).resolve()),
                       CROSSING_SPEF=str(Path(arguments.spef).resolve()),
                       CROSSING_SDC=" ".join(str(Path(p).resolve()) for p in arguments.sdc),
                       CROSSING_TOP=arguments.top,
                       RX_CLK_PERIOD_PS=f"{arguments.period_ps:g}")
    script = Path(__file__).with_name("crossing_margin.tcl")
    with open(log, "w") as output:
        result = subprocess.run([*arguments.sta.split(), str(script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT)
    return corner, result.returncode, log


def parse_log(corner, status, log):
    failures = []
    text = log.read_text()
    lines = text.splitlines()
    if status != 0:
        failures.append(f"{corner}: the timer stopped ({status}); see {log}")
    errors = [line for line in lines if re.match(r"^\s*Error\b", line)]
    for line in errors[:5]:
        failures.append(f"{corner}: timer error '{line.strip()}'")
    unparsed = [line for line in lines
                if not PATH_LINE.match(line) and not any(p.match(line) for p in KNOWN_LINES) and line not in errors]
    for line in unparsed[:5]:
        failures.append(f"{corner}: unparsed line '{line.strip()}' in {log}")
    if len(unparsed) > 5:
        failures.append(f"{corner}: {len(unparsed) - 5} more unparsed lines in {log}")
    if "CROSSING MARGIN DONE" not in lines:
        failures.append(f"{corner}: the script did not finish; see {log}")

    unannotated = re.search(r"^UNANNOTATED (\d+)$", text, re.M)
    if not unannotated:
        failures.append(f"{corner}: no count of unannotated drivers")
    elif int(unannotated.group(1)):
        failures.append(f"{corner}: {unannotated.group(1)} drivers without parasitics")

    counts = {role: int(count) for role, count in re.findall(r"^REGISTERS (\w+) (\d+)$", text, re.M)}
    for role in SINGLE_ROLES:
        if counts.get(role) != 1:
            failures.append(f"{corner}: {counts.get(role, 'no')} registers for {role}")
    if not counts.get("copies") or counts.get("tables") != counts.get("copies"):
        failures.append(f"{corner}: {counts.get('tables', 'no')} table registers against "
                        f"{counts.get('copies', 'no')} copy registers")
    for line in re.findall(r"^MISSING (.*)$", text, re.M):
        failures.append(f"{corner}: no path for {line}")

    paths = {crossing: {"early": [], "late": []} for crossing in CROSSINGS}
    for line in lines:
        match = PATH_LINE.match(line)
        if match:
            crossing, side, start, end, transition, *values = match.groups()
            launch, data, capture, check = (float(v) for v in values)
            paths[crossing][side].append(dict(start=register_name(start), end=register_name(end),
                                              transition=transition, launch=launch, data=data,
                                              capture=capture, check=check))
    for crossing in CROSSINGS:
        if len(paths[crossing]["early"]) != 1:
            failures.append(f"{corner} {crossing}: {len(paths[crossing]['early'])} early paths, not 1")
    for crossing in ("entry", "exit"):
        starts = sorted(path["start"] for path in paths[crossing]["late"])
        if starts != sorted(TOGGLES):
            failures.append(f"{corner} {crossing}: late paths from {', '.join(starts) or 'nothing'}")
    ends = [path["end"] for path in paths["commit"]["late"]]
    if len(ends) != counts.get("copies") or len(set(ends)) != len(ends):
        failures.append(f"{corner} commit: {len(set(ends))} copy registers reached from the tables, "
                        f"of {counts.get('copies', 'no')}")
    return paths, failures


def margin(paths, gap, period):
    # The early crossing's arrival against its capture edge, and each late one's a gap later.
    early = paths["early"][0]
    ahead = early["launch"] + early["data"] - early["capture"]
    worst = None
    for path in paths["late"]:
        behind = gap * period + path["launch"] + path["data"] - path["capture"] - path["check"]
        if worst is None or behind < worst[0]:
            worst = (behind, path)
    behind, path = worst
    return dict(margin=behind - ahead - early["check"], ahead=ahead, setup=early["check"], behind=behind + path["check"],
                hold=path["check"], worst=path)


def main():
    parser = argparse.ArgumentParser(description="Order margins of the rx_clk and apb_pclk crossings of a routed layout.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--layout")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--top", default="tone_extractor")
    parser.add_argument("--period-ps", type=float, default=float(os.environ.get("RX_CLK_PERIOD_PS") or 892.8))
    parser.add_argument("--gap-entry", type=int, default=1, help="rx_clk cycles from the rx_alive fall to the toggle clear")
    parser.add_argument("--gap-exit", type=int, default=1, help="rx_clk cycles from the rx_alive rise to a toggle change")
    parser.add_argument("--gap-commit", type=int, default=1,
                        help="rx_clk cycles from the copy to the request sample read at the confirm")
    parser.add_argument("--min-margin-ps", type=float, default=0.0)
    parser.add_argument("--sta", default="sta -no_init -exit")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    layout = arguments.layout or Path(arguments.netlist).resolve().parent.name
    gaps = dict(entry=arguments.gap_entry, exit=arguments.gap_exit, commit=arguments.gap_commit)

    missing = [path for path in [arguments.netlist, arguments.spef, *arguments.sdc] if not Path(path).is_file()]
    if missing:
        print(f"FAIL missing {', '.join(missing)}")
        return 1
    if min(gaps.values()) < 1 or arguments.period_ps <= 0:
        print("FAIL the gaps must be whole rx_clk cycles of at least 1 and the period positive")
        return 1

    flavors, macros = netlist_cells(arguments.netlist)
    try:
        libraries = {corner: liberty_files(arguments.liberty_dir, flavors, macros, corner) for corner in arguments.corners}
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        return 1

    # One timer per corner, so that no run holds two corners' Liberty.
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = [pool.submit(run_session, arguments, corner, libraries[corner], work) for corner in arguments.corners]
        results = [session.result() for session in sessions]

    failures = []
    rows = []
    for corner, status, log in results:
        paths, problems = parse_log(corner, status, log)
        failures += problems
        if problems:
            continue
        for crossing in CROSSINGS:
            result = margin(paths[crossing], gaps[crossing], arguments.period_ps)
            worst = result["worst"]
            print(f"FIGURE crossing_{crossing}_{corner}_margin_ps {result['margin']:.1f}")
            print(f"TERMS {corner} {crossing} early {result['ahead']:.1f} setup {result['setup']:.1f} "
                  f"late {result['behind']:.1f} hold {result['hold']:.1f} worst {worst['start']} -> {worst['end']} "
                  f"{worst['transition']}")
            rows.append((corner, crossing, result["margin"], worst))
            if result["margin"] < arguments.min_margin_ps:
                failures.append(f"{corner} {crossing}: margin {result['margin']:.1f} ps below "
                                f"{arguments.min_margin_ps:g} ps, worst {worst['start']} -> {worst['end']}")

    if rows:
        print()
        print(f"{layout}: rx_clk {arguments.period_ps:g} ps, gaps entry {gaps['entry']} exit {gaps['exit']} "
              f"commit {gaps['commit']} cycles, margins in ps")
        print(f"{'corner':<7}{'entry':>8}  {'worst toggle':<22}{'exit':>8}  {'worst toggle':<22}{'commit':>8}  worst copy bit")
        for corner in arguments.corners:
            found = {crossing: (value, worst) for row_corner, crossing, value, worst in rows if row_corner == corner}
            if len(found) != len(CROSSINGS):
                continue
            cells = []
            for crossing in CROSSINGS:
                value, worst = found[crossing]
                name = worst["end" if crossing == "commit" else "start"]
                cells.append(f"{value:>8.1f}  {name:<22}" if crossing != "commit" else f"{value:>8.1f}  {name}")
            print(f"{corner:<7}{''.join(cells)}")
        print()

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"crossing order margins of {layout} at {len(arguments.corners)} corners, none below {arguments.min_margin_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

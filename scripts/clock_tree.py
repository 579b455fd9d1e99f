#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Parasitics given without a label: the first is the flow's, whose figures and logs carry no label.
FIRST = "flow"
FLAVOR_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def netlist_cells(path):
    text = Path(path).read_text()
    flavors = set(re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL|SRAM)\s", text, re.M))
    macros = set(re.findall(r"^\s*(fakeram\w+)\s", text, re.M))
    return flavors, macros


def liberty_files(folder, flavors, macros, corner):
    files = []
    for flavor in sorted(flavors):
        found = sorted(p for p in Path(folder).glob(f"asap7sc7p5t_*_{FLAVOR_LIBRARIES[flavor]}_{corner}_nldm_*.lib*")
                       if "FAKE" not in p.name)
        if not found:
            raise FileNotFoundError(f"no {flavor} Liberty for corner {corner} in {folder}")
        files += found
    # The memories' Liberty is in ns and the cells' in ps; the first file read sets the unit.
    for macro in sorted(macros):
        path = Path(folder) / f"{macro}.lib"
        if not path.is_file():
            raise FileNotFoundError(f"no Liberty for {macro} in {folder}")
        files.append(path)
    return files


def sdc_sources(path, seen=None):
    seen = seen if seen is not None else []
    path = Path(path)
    seen.append(path)
    for match in re.finditer(r"^\s*source\s+(.+)$", path.read_text(), re.M):
        name = re.search(r"([\w.]+\.sdc)", match.group(1))
        if name and (path.parent / name.group(1)).is_file() and path.parent / name.group(1) not in seen:
            sdc_sources(path.parent / name.group(1), seen)
    return seen


def clock_path_limit(sdc_files):
    limits = []
    for sdc in sdc_files:
        for path in sdc_sources(sdc):
            for line in path.read_text().splitlines():
                line = line.split("#")[0]
                if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                    value = re.search(r"-clock_path\s+([\d.]+)", line) or re.search(r"\s([\d.]+)\s", line)
                    if not value:
                        raise ValueError(f"{path}: no value in '{line.strip()}'")
                    limits.append(float(value.group(1)))
    return min(limits) if limits else None


def run_session(arguments, mode, sdc_files, limit, corner, libraries, work, label, spef):
    log = work / (f"{mode}_{corner}.log" if label == FIRST else f"{mode}_{corner}_{label}.log")
    environment = dict(os.environ,
                       CLOCK_LIBERTY=" ".join(str(p) for p in libraries),
                       CLOCK_NETLIST=str(Path(arguments.netlist).resolve()),
                       CLOCK_SPEF=str(Path(spef_path(spef, corner)).resolve()),
                       CLOCK_SDC=" ".join(sdc_files),
                       CLOCK_MODE=mode,
                       CLOCK_TOP=arguments.top,
                       CLOCK_SLEW_LIMIT=str(limit))
    script = Path(__file__).with_name("clock_tree.tcl")
    with open(log, "w") as output:
        result = subprocess.run([*arguments.sta.split(), str(script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT)
    return mode, corner, label, result.returncode, log


def spef_path(pattern, corner):
    return pattern.replace("{corner}", corner)


def main():
    parser = argparse.ArgumentParser(description="Clock latency, skew and tree slew of a routed layout.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="[LABEL=]PATH",
                        help="parasitics, {corner} in PATH standing for the corner; each is judged on its own")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clocks", nargs="+", default=["rx_clk", "apb_pclk"])
    parser.add_argument("--top", default="tone_extractor")
    parser.add_argument("--slew-limit-ps", type=float, default=60.0)
    parser.add_argument("--sta", default="sta -no_init -exit")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    modes = {}
    for entry in arguments.mode:
        name, _, files = entry.partition("=")
        modes[name] = files.split(",")
    spefs = {}
    for entry in arguments.spef:
        label, _, path = entry.rpartition("=")
        if not label:
            label = FIRST if not spefs else f"spef{len(spefs) + 1}"
        if label in spefs:
            print(f"FAIL two parasitics labelled {label}")
            return 1
        spefs[label] = path
    needed = [arguments.netlist, *[spef_path(path, corner) for path in spefs.values() for corner in arguments.corners],
              *[f for files in modes.values() for f in files]]
    missing = [path for path in needed if not Path(path).is_file()]
    if missing:
        print(f"FAIL missing {', '.join(missing)}")
        return 1

    # Every tree pin is judged against the constraints' clock-path transition, or the given limit
    # where that is tighter.
    limits = {}
    for name, files in modes.items():
        try:
            limits[name] = clock_path_limit(files)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        if limits[name] is None:
            print(f"FAIL the {name} constraints set no clock-path transition limit")
            return 1
        limits[name] = min(limits[name], arguments.slew_limit_ps)

    flavors, macros = netlist_cells(arguments.netlist)
    try:
        libraries = {corner: liberty_files(arguments.liberty_dir, flavors, macros, corner) for corner in arguments.corners}
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        return 1

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = [pool.submit(run_session, arguments, mode, files, limits[mode], corner, libraries[corner], work, label, spef)
                    for label, spef in spefs.items() for mode, files in modes.items() for corner in arguments.corners]
        results = [session.result() for session in sessions]

    failures = []
    for mode, corner, label, status, log in results:
        text = log.read_text()
        where = f"{mode} {corner}" if label == FIRST else f"{mode} {corner} ({label})"
        if status != 0 or "CLOCK TREE DONE" not in text:
            failures.append(f"{where}: the timer stopped ({status}); see {log}")
            continue
        tag = f"{mode}_{corner}" if label == FIRST else f"{mode}_{corner}_{label}"

        measured = set(re.findall(r"^LATENCY (\S+) register \d+ ", text, re.M))
        for clock in arguments.clocks:
            if clock not in measured:
                failures.append(f"{where}: no latency of {clock}")

        unannotated = int(re.search(r"^UNANNOTATED (\d+)", text, re.M).group(1))
        print(f"FIGURE clock_unannotated_drivers_{tag} {unannotated}")
        if unannotated:
            failures.append(f"{where}: {unannotated} drivers without parasitics")

        for clock, count in re.findall(r"^UNCLOCKED (\S+) (\d+)", text, re.M):
            if int(count):
                failures.append(f"{where}: {count} clock pins of {clock} get no clock")

        for clock, kind, count, values in re.findall(r"^LATENCY (\S+) (\S+) (\d+)(.*)$", text, re.M):
            prefix = f"clock_{clock}_{tag}" + ("_macro" if kind == "macro" else "")
            if int(count) == 0:
                if kind == "register":
                    failures.append(f"{where}: {clock} reaches no register")
                continue
            low, high, mean = (float(v) for v in values.split())
            print(f"FIGURE {prefix}_latency_min_ps {low:.1f}")
            print(f"FIGURE {prefix}_latency_max_ps {high:.1f}")
            print(f"FIGURE {prefix}_latency_mean_ps {mean:.1f}")
            if kind == "register":
                print(f"FIGURE {prefix}_skew_ps {high - low:.1f}")

        for clock, buffers in re.findall(r"^TREE (\S+) (\d+)$", text, re.M):
            print(f"FIGURE clock_{clock}_{tag}_tree_cells {buffers}")
            if int(buffers) == 0:
                failures.append(f"{where}: {clock} has no tree")
        for clock, group, pins, over, worst, worst_pin in re.findall(
                r"^SLEW (\S+) (tree|sinks) (\d+) (\d+) (\S+) ?(\S*)$", text, re.M):
            label = "slew" if group == "tree" else "sink_slew"
            print(f"FIGURE clock_{clock}_{tag}_{label}_max_ps {float(worst):.1f}")
            print(f"FIGURE clock_{clock}_{tag}_{label}_over_limit {over}")
            if int(over) and group == "tree":
                failures.append(f"{where} {clock}: {over} of {pins} tree pins over {limits[mode]:g} ps, "
                                f"the worst {float(worst):.1f} ps at {worst_pin}")
        for clock, pin in re.findall(r"^STRAY (\S+) (\S+)", text, re.M):
            failures.append(f"{where}: {clock} reaches {pin}, which is no clock pin")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"clock trees measured in {len(modes)} modes at {len(arguments.corners)} corners with {len(spefs)} extractions")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NETLISTS = ("synth", "final")


# The sign-off report keeps only the RTL's figures, so every form is read from its run logs:
# bench/run.NAME.log for the RTL and gatesim/NETLIST/run.NAME.START.log for each netlist.
def read_figures(log, names):
    found = {}
    for name, value in re.findall(r"^FIGURE +(\w+) +(\S+)\s*$", log.read_text(errors="replace"), re.M):
        if name in names:
            found[name] = float(value)
    return found


def run_figures(label, folder, names):
    """Figures of one sign-off run: the RTL's, then each netlist's, with what fails."""
    failures = []
    printed = {}
    report_path = folder / "report.json"
    if not report_path.is_file():
        return {}, [f"{label}: missing {report_path}"]
    report = json.loads(report_path.read_text())

    # A failing check can still leave figures, so its status is only noted here.
    for check in ("bench", "gatesim"):
        if check not in report.get("checks", {}):
            failures.append(f"{label}: the sign-off run has no {check} check")
        elif report["checks"][check]["status"] != "pass":
            print(f"note: {label}: {check} is {report['checks'][check]['status']} in the sign-off run")

    # RTL
    rtl = {}
    for log in sorted((folder / "bench").glob("run.*.log")):
        run = log.name[len("run."):-len(".log")]
        figures = read_figures(log, names)
        if figures:
            rtl[run] = figures
    if not rtl:
        failures.append(f"{label}: no bench run in {folder / 'bench'} printed {' or '.join(names)}")
    for figure in names:
        values = [figures[figure] for figures in rtl.values() if figure in figures]
        if not values:
            failures.append(f"{label}: the RTL runs print no {figure}")
            continue
        printed[f"rtl_{figure}"] = max(values)
        recorded = report.get("figures", {}).get(f"bench_max_{figure}")
        if recorded is not None and recorded != max(values):
            failures.append(f"{label}: the report gives bench_max_{figure} {recorded:g}, the logs {max(values):g}")

    # NETLISTS
    # Each netlist run must print what the RTL run of the same name printed, from every start.
    for netlist in NETLISTS:
        logs = sorted((folder / "gatesim" / netlist).glob("run.*.log"))
        if not logs:
            failures.append(f"{label}: no {netlist} netlist run in {folder / 'gatesim' / netlist}")
            continue
        highest = {}
        for log in logs:
            run, _, start = log.name[len("run."):-len(".log")].rpartition(".")
            figures = read_figures(log, names)
            for figure, value in rtl.get(run, {}).items():
                if figure not in figures:
                    failures.append(f"{label}: {netlist}: {run} from {start} prints no {figure}")
                elif figures[figure] != value:
                    failures.append(f"{label}: {netlist}: {run} from {start} gives {figure} {figures[figure]:g}, "
                                    f"the RTL {value:g}")
            for figure, value in figures.items():
                highest[figure] = max(value, highest.get(figure, value))
        for figure in names:
            if figure in highest:
                printed[f"{netlist}_{figure}"] = highest[figure]
            else:
                failures.append(f"{label}: the {netlist} netlist runs print no {figure}")
        printed[f"{netlist}_runs"] = len(logs)
    return printed, failures


def main():
    parser = argparse.ArgumentParser(description="Bench figures of the RTL and the netlists from sign-off runs.")
    parser.add_argument("--signoff-dir", action="append", required=True, metavar="NAME=DIR",
                        help="a sign-off run's folder, with report.json, under the configuration's name")
    parser.add_argument("--figures", nargs="+", default=["latency_cycles", "symbol_cycles"])
    args = parser.parse_args()

    failures = []
    for entry in args.signoff_dir:
        label, _, folder = entry.rpartition("=")
        label = label or Path(folder).name
        printed, missed = run_figures(label, Path(folder), args.figures)
        for name, value in printed.items():
            print(f"FIGURE {label}_{name} {value:g}")
        failures += missed

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

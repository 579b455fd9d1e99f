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


def main():
    parser = argparse.ArgumentParser(description="Bench figures of the RTL and the netlists from a sign-off run.")
    parser.add_argument("--signoff-dir", required=True, help="the run's folder, with report.json")
    parser.add_argument("--figures", nargs="+", default=["latency_cycles", "symbol_cycles"])
    args = parser.parse_args()

    folder = Path(args.signoff_dir)
    report_path = folder / "report.json"
    if not report_path.is_file():
        print(f"FAIL missing {report_path}")
        return 1
    report = json.loads(report_path.read_text())

    # A failing check can still leave figures, so its status is only noted here.
    failures = []
    for check in ("bench", "gatesim"):
        if check not in report.get("checks", {}):
            failures.append(f"the sign-off run has no {check} check")
        elif report["checks"][check]["status"] != "pass":
            print(f"note: {check} is {report['checks'][check]['status']} in the sign-off run")

    # RTL
    rtl = {}
    for log in sorted((folder / "bench").glob("run.*.log")):
        run = log.name[len("run."):-len(".log")]
        figures = read_figures(log, args.figures)
        if figures:
            rtl[run] = figures
    if not rtl:
        failures.append(f"no bench run in {folder / 'bench'} printed {' or '.join(args.figures)}")

    for figure in args.figures:
        values = [figures[figure] for figures in rtl.values() if figure in figures]
        if not values:
            failures.append(f"the RTL runs print no {figure}")
            continue
        print(f"FIGURE rtl_{figure} {max(values):g}")
        recorded = report.get("figures", {}).get(f"bench_max_{figure}")
        if recorded is not None and recorded != max(values):
            failures.append(f"the report gives bench_max_{figure} {recorded:g}, the logs {max(values):g}")

    # NETLISTS
    # Each netlist run must print what the RTL run of the same name printed, from every start.
    for netlist in NETLISTS:
        logs = sorted((folder / "gatesim" / netlist).glob("run.*.log"))
        if not logs:
            failures.append(f"no {netlist} netlist run in {folder / 'gatesim' / netlist}")
            continue
        highest = {}
        differ = []
        for log in logs:
            run, _, start = log.name[len("run."):-len(".log")].rpartition(".")
            figures = read_figures(log, args.figures)
            for figure, value in rtl.get(run, {}).items():
                if figure not in figures:
                    differ.append(f"{run} from {start} prints no {figure}")
                elif figures[figure] != value:
                    differ.append(f"{run} from {start} gives {figure} {figures[figure]:g}, the RTL {value:g}")
            for figure, value in figures.items():
                highest[figure] = max(value, highest.get(figure, value))
        for figure in args.figures:
            if figure in highest:
                print(f"FIGURE {netlist}_{figure} {highest[figure]:g}")
            else:
                failures.append(f"the {netlist} netlist runs print no {figure}")
        print(f"FIGURE {netlist}_runs {len(logs)}")
        failures += [f"{netlist}: {text}" for text in differ]

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

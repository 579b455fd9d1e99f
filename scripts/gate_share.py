#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SECTION = "Clock-gate bounds"
GATE_LINE = re.compile(r"^GATE\s+(.+?)\s+(\d+)\s+(\d+)\s*$")
GATE_CELL = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO_CELL = re.compile(r"^fakeram7_")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rd_out"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def normalize(name, prefix):
    name = plain(name)
    if name.startswith(prefix):
        name = name[len(prefix):]
    if name.endswith(".u_icg"):
        name = name[:-len(".u_icg")]
    return name


# BOUNDS TABLE
def list_table_rows(lines):
    rows = []
    for line in lines:
        row = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows and not line.lstrip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return rows


def read_bounds(path):
    lines = Path(path).read_text().splitlines()
    starts = [i for i in range(len(lines) - 1)
              if lines[i].strip() == SECTION and re.match(r"^[-=~^]{3,}$", lines[i + 1].strip())]
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} sections titled '{SECTION}', expected one")
    body = []
    for i in range(starts[0] + 2, len(lines)):
        if i + 1 < len(lines) and lines[i].strip() and re.match(r"^[-=~^]{3,}$", lines[i + 1].strip()):
            break
        body.append(lines[i])
    tables = [i for i, line in enumerate(body) if line.startswith(".. list-table::")]
    if len(tables) != 1:
        raise CheckError(f"{path}: {len(tables)} list-tables in '{SECTION}', expected one")

    rows = list_table_rows(body[tables[0] + 1:])
    if len(rows) < 2 or len(rows[0]) != 4 or "gate" not in rows[0][0] or "bound" not in rows[0][3]:
        raise CheckError(f"{path}: the table of '{SECTION}' needs a header row of gate, clocks, share and bound")
    bounds = []
    for row in rows[1:]:
        gate = re.fullmatch(r"``([\w.\[\]*]+)``", row[0])
        bound = re.fullmatch(r"(\d+(?:\.\d+)?)\s*%?", row[3]) if len(row) == 4 else None
        if not gate or not bound:
            raise CheckError(f"{path}: row not understood: {' | '.join(row)}")
        pattern = re.escape(gate.group(1)).replace(r"\[\*\]", r"\[\d+\]")
        bounds.append((gate.group(1), re.compile(pattern + "$"), float(bound.group(1))))
    return bounds


# BENCH RUNS
def read_run(log_path, counts_path, prefix):
    problems = []
    log = Path(log_path)
    if not log.is_file():
        return {}, [f"{log}: no simulation log"]
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if any("BENCH FAIL" in line for line in lines):
        problems.append(f"{log}: the bench reported BENCH FAIL")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"{log}: the run did not end in BENCH PASS")

    counts = Path(counts_path)
    gates = {}
    if not counts.is_file():
        problems.append(f"{counts}: no gate counts written")
        return gates, problems
    for number, line in enumerate(counts.read_text(errors="replace").splitlines(), 1):
        if not line.strip():
            continue
        match = GATE_LINE.match(line)
        if not match:
            problems.append(f"{counts}:{number}: line not understood: {line.strip()}")
            continue
        name = normalize(match.group(1), prefix)
        passed, edges = int(match.group(2)), int(match.group(3))
        if name in gates:
            problems.append(f"{counts}:{number}: gate {name} reported twice")
        elif edges == 0:
            problems.append(f"{counts}:{number}: gate {name} saw no clock edge")
        elif passed > edges:
            problems.append(f"{counts}:{number}: gate {name} passed {passed} of {edges} edges")
        else:
            gates[name] = (passed, edges)
    if not any(line.startswith("GATE") for line in counts.read_text(errors="replace").splitlines()):
        problems.append(f"{counts}: no GATE lines")
    return gates, problems


def check_shares(label, gates, bounds):
    problems = []
    rows = []
    matched = set()
    for name in sorted(gates):
        passed, edges = gates[name]
        share = 100.0 * passed / edges
        rows_matching = [bound for bound in bounds if bound[1].match(name)]
        if len(rows_matching) != 1:
            count = len(rows_matching) or "no"
            problems.append(f"{label}: gate {name} matches {count} rows of the table")
            rows.append((name, share, None))
            continue
        group, _, limit = rows_matching[0]
        matched.add(group)
        rows.append((name, share, limit))
        if share > limit:
            problems.append(f"{label}: gate {name} is enabled {share:.1f}% of edges, over its bound of {limit:g}%")
    for group, _, _ in bounds:
        if group not in matched:
            problems.append(f"{label}: no gate of {group} in the run")

    width = max([len(row[0]) for row in rows] + [4])
    print(f"== {label}")
    print(f"{'gate':<{width}}   share  bound")
    for name, share, limit in rows:
        bound = f"{limit:4g}%" if limit is not None else "    -"
        print(f"{name:<{width}}  {share:5.1f}%  {bound}")
    return problems


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S", text)


def skip_to(words, i, stop=";"):
    depth = 0
    while i < len(words):
        if words[i] in "([{":
            depth += 1
        elif words[i] in ")]}":
            depth -= 1
        elif words[i] == stop and depth == 0:
            return i + 1
        i += 1
    raise CheckError("netlist ends inside a statement")


def skip_group(words, i):
    depth = 0
    while i < len(words):
        if words[i] == "(":
            depth += 1
        elif words[i] == ")":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise CheckError("netlist ends inside a parenthesis")


def net_names(expression):
    names = []
    current = []
    for word in expression + [","]:
        if word in ",{}":
            if current:
                names.append("".join(current))
            current = []
        else:
            current.append(word)
    return names


def read_netlist(path):
    words = tokens(Path(path).read_text())
    modules = {}
    module = None
    i = 0
    while i < len(words):
        word = words[i]
        if word == "module":
            module = {"name": words[i + 1], "inputs": set(), "instances": [], "assigns": []}
            modules[module["name"]] = module
            i = skip_to(words, i)
        elif word == "endmodule":
            module = None
            i += 1
        elif module is None:
            raise CheckError(f"{path}: '{word}' outside a module")
        elif word in DECLARATIONS:
            end = skip_to(words, i)
            if word == "input":
                module["inputs"].update(w for w in words[i + 1:end - 1] if re.match(r"[A-Za-z_\\]", w))
            i = end
        elif word == "assign":
            end = skip_to(words, i)
            equal = words.index("=", i, end)
            module["assigns"].append((net_names(words[i + 1:equal]), net_names(words[equal + 1:end - 1])))
            i = end
        else:
            cell, i = word, i + 1
            if words[i] == "#":
                i = skip_group(words, i + 1)
            name = words[i]
            if words[i + 1] != "(":
                raise CheckError(f"{path}: instance {name} of {cell} not understood")
            end = skip_to(words, i)
            pins = {}
            j = i + 2
            while j < end - 2:
                if words[j] == ",":
                    j += 1
                    continue
                if words[j] != "." or words[j + 2] != "(":
                    raise CheckError(f"{path}: instance {name} of {cell} has a connection by position")
                close = skip_group(words, j + 2)
                pins[words[j + 1]] = net_names(words[j + 3:close - 1])
                j = close
            module["instances"].append((cell, name, pins))
            i = end
    return modules


def check_macro_clocks(path):
    problems = []
    modules = read_netlist(path)
    traced = 0
    print(f"== macro clocks of {path}")
    for module in modules.values():
        drivers = {}
        for cell, name, pins in module["instances"]:
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        drivers.setdefault(net, []).append(("cell", cell, name, pin))
        for targets, sources in module["assigns"]:
            for target, source in zip(targets, sources):
                drivers.setdefault(target, []).append(("assign", source))
        instances = {name: (cell, pins) for cell, name, pins in module["instances"]}

        for cell, name, pins in module["instances"]:
            if not MACRO_CELL.match(cell):
                continue
            traced += 1
            macro = plain(name)
            expected = re.sub(r"u_macro$", "u_gate.u_icg", macro)
            clock = pins.get("clk", [])
            if len(clock) != 1:
                problems.append(f"macro {macro} has no single net on clk")
                continue
            net, stages, inversions, reached = clock[0], [], 0, None
            while reached is None:
                found = drivers.get(net, [])
                base = net.split("[")[0]
                if not found and (net in module["inputs"] or base in module["inputs"]):
                    reached = f"port {net}"
                elif len(found) != 1:
                    reached = f"net {net} with {len(found)} drivers"
                elif found[0][0] == "assign":
                    net = found[0][1]
                else:
                    _, driver_cell, driver, pin = found[0]
                    if GATE_CELL.match(driver_cell) and pin == "GCLK":
                        reached = f"gate {plain(driver)}"
                    elif PASS_CELL.match(driver_cell):
                        inputs = [p for p in instances[driver][1] if p not in OUTPUT_PINS]
                        if len(inputs) != 1 or len(instances[driver][1][inputs[0]]) != 1 or len(stages) > 100:
                            reached = f"cell {plain(driver)} ({driver_cell})"
                        else:
                            stages.append(plain(driver))
                            inversions += 1 if "INV" in driver_cell else 0
                            net = instances[driver][1][inputs[0]][0]
                    else:
                        reached = f"cell {plain(driver)} ({driver_cell})"
            through = f" through {', '.join(stages)}" if stages else ""
            print(f"{macro}: {reached}{through}")
            if reached != f"gate {expected}":
                problems.append(f"macro {macro} clk reaches {reached}, not gate {expected}")
            elif inversions % 2:
                problems.append(f"macro {macro} clk is inverted on its way from gate {expected}")
    if traced == 0:
        problems.append(f"{path}: no SRAM macro")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Enabled share of each clock gate, and the gates on the SRAM clocks.")
    parser.add_argument("--spec", default="doc/specification.rst", help="document with the bounds table")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("LOG", "COUNTS"),
                        help="bench log and the gate counts of the same run; may be repeated")
    parser.add_argument("--netlist", help="netlist whose SRAM clocks are traced to their gates")
    parser.add_argument("--prefix", default="tone_extractor_tb.dut.", help="bench path of the design")
    args = parser.parse_args()

    if not args.run and not args.netlist:
        parser.error("give --run or --netlist")

    problems = []
    try:
        runs = []
        if args.run:
            bounds = read_bounds(args.spec)
            for log, counts in args.run:
                gates, found = read_run(log, counts, args.prefix)
                problems += found
                if gates:
                    problems += check_shares(Path(log).stem, gates, bounds)
                    runs.append((Path(log).stem, set(gates)))
            if len(runs) > 1:
                for label, names in runs[1:]:
                    for name in sorted(names ^ runs[0][1]):
                        problems.append(f"gate {name} is in only one of {runs[0][0]} and {label}")
        if args.netlist:
            if not Path(args.netlist).is_file():
                raise CheckError(f"{args.netlist}: no netlist")
            problems += check_macro_clocks(args.netlist)
    except (CheckError, OSError, IndexError, ValueError) as error:
        problems.append(str(error) or type(error).__name__)

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("gate_share: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

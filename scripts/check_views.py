#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_pins import ORIENTATIONS

ROOT = Path(__file__).resolve().parent.parent
INPUT_PATTERNS = "fft_* sigb_* apb_*"
OUTPUT_PATTERNS = "lane_* pilot_* irq apb_*"
SRAMS = ("fakeram7_256x256", "fakeram7_256x32")
FILLER = re.compile(r"^FILLER(xp5)?_ASAP7_75t_")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_")
SAMPLES = 2

# TOLERANCES
ARC_TOLERANCE = 2.0
ARC_REASON = ("the views come from the same timer, libraries, parasitics and constraints as the session, "
              "so only the interpolation of their tables at the SDC's load should part them, by well under 2 ps")
VIEWS_SHARE = 0.02
VIEWS_REASON = ("the session and sign-off are different timers, which resolve the port budgets' reference pins and "
                "their clock arrival apart by up to 10 ps on APB ports, and sign-off's own record takes a slack within "
                "2% of the period as the same figure")
ORDER_REASON = "a slower corner must give later arcs, which catches a view that took another corner's clock-to-output"

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate",
}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def section(self, title):
        self.lines.append("")
        self.lines.append(f"== {title}")

    def check(self, ok, text):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def note(self, text):
        self.lines.append(f"  {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF
def read_def(path):
    design = units = die = None
    pins, masters = {}, Counter()
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("PINS "):
                    section = "pins"
            elif section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                elif text.startswith("- "):
                    masters[text.split()[2]] += 1
            elif text.startswith("END PINS"):
                section = None
            else:
                statement.append(text)
                if text.endswith(";"):
                    name, pin = def_pin(" ".join(statement))
                    pins[name] = pin
                    statement = []
    if not (design and units and die and pins and masters):
        raise CheckError(f"{path}: no DESIGN, UNITS, DIEAREA, PINS or COMPONENTS")
    return {"design": design, "units": units, "die": die, "pins": pins, "masters": masters}


def def_pin(statement):
    name = re.match(r"-\s+(\S+)", statement)
    if not name:
        raise CheckError(f"DEF pin statement not understood: {statement[:80]}")
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = []
    ports = statement.split("+ PORT")[1:] or [statement]
    for port in ports:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        boxes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not boxes:
            raise CheckError(f"DEF pin {name.group(1)} has a port without placement or shape")
        x, y, turn = int(place.group(1)), int(place.group(2)), ORIENTATIONS[place.group(3)]
        for layer, *corners in boxes:
            ax, ay = turn(int(corners[0]), int(corners[1]))
            bx, by = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name.group(1), {"direction": direction.group(1) if direction else None,
                           "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}


# LEF
def read_lef(path, units):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": []}
    pin = shapes = None
    layer = None
    state = "top"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if state == "top":
                if key == "MACRO":
                    macro["name"], state = words[1], "macro"
                continue
            if state == "macro":
                if key == "CLASS":
                    macro["class"] = words[1]
                elif key == "SIZE":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif key == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    shapes, state = pin["shapes"], "pin"
                elif key == "OBS":
                    shapes, layer, state = macro["obs"], None, "obs"
                elif key == "END" and words[1:] == [macro["name"]]:
                    state = "done"
                elif key not in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                    raise CheckError(f"{path}:{number}: not understood in the macro: {line.strip()}")
                continue
            if state in ("pin", "obs"):
                if key == "DIRECTION" and state == "pin":
                    pin["direction"] = words[1]
                elif key == "USE" and state == "pin":
                    pin["use"] = words[1]
                elif key == "PORT" or key == "SHAPE" or key.startswith("ANTENNA"):
                    layer = None if key == "PORT" else layer
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None or len(words) != 5:
                        raise CheckError(f"{path}:{number}: rectangle not understood: {line.strip()}")
                    x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:])
                    shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif key == "END":
                    if state == "obs" or len(words) > 1:
                        state = "macro"
                else:
                    raise CheckError(f"{path}:{number}: not understood in {state.upper()}: {line.strip()}")
    if state != "done" or not macro["size"]:
        raise CheckError(f"{path}: no complete MACRO with a SIZE")
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    return macro


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.groups = {}, [], []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack, position = [root], 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attrs[word] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(arg) for arg in tokens[position + 2:end] if arg != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.append((word, args))
                position = end + 2 if after == ";" else end + 1
        else:
            raise CheckError(f"{path}: statement not understood near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1 or len(root.groups) != 1:
        raise CheckError(f"{path}: not one library group")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


def table_value(table, templates, point):
    """The table's value at the point, a dict from variable name to value."""
    items = dict(table.complex)
    if "values" not in items:
        raise CheckError(f"table {table.kind} has no values")
    rows = [numbers(row) for row in items["values"]]
    template = templates.get(table.args[0]) if table.args else None
    if table.args and table.args[0] == "scalar":
        return rows[0][0]
    if template is None:
        raise CheckError(f"table {table.kind} names no known template")
    template_items = dict(template.complex)
    variables = [template.attrs.get("variable_1"), template.attrs.get("variable_2")]
    axes = [numbers(" ".join(items.get(f"index_{n}", template_items.get(f"index_{n}", ["0"])))) for n in (1, 2)]
    for variable in variables:
        if variable and variable not in point:
            raise CheckError(f"table {table.kind} depends on {variable}, which the check does not set")
    if variables[1] is None:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0], line, point[variables[0]])
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise CheckError(f"table {table.kind} does not fit its indices")
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins[member.args[0]] = member
    return pins


def liberty_arcs(library, cell, load):
    """Setup and hold at zero slews, and clock to output at zero clock slew and the load, by pin and clock."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    arcs = {}
    for name, pin in liberty_pins(cell).items():
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin")
            tables = {table.kind: table for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                value = max(table_value(tables[edge], templates, point)
                            for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                arcs[(name, clock, kind.split("_")[0])] = value
            elif kind == "rising_edge":
                if name not in load:
                    raise CheckError(f"no load for output {name} in the SDC")
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load[name]}
                delays = [table_value(tables[edge], templates, point) for edge in ("cell_rise", "cell_fall") if edge in tables]
                if "sdf_cond" in timing.attrs:
                    arcs[(name, clock, "early")] = min(delays)
                else:
                    arcs[(name, clock, "late")] = max(delays)
    return arcs


# VERILOG
def read_verilog(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not module:
        raise CheckError(f"{path}: no module")
    ports, masters, supplied = {}, Counter(), Counter()
    for statement in text[module.end():].split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction.upper()
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction.upper()
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if instance and instance.group(1) not in ("wire", "assign", "endmodule", "module"):
            masters[instance.group(1)] += 1
            if ".VDD(VDD)" in statement and ".VSS(VSS)" in statement:
                supplied[instance.group(1)] += 1
    return {"module": module.group(1), "ports": ports, "masters": masters, "supplied": supplied}


# SDC
def sdc_lines(path):
    return [line.strip() for line in Path(path).read_text().replace("\\\n", " ").splitlines()]


def source_commands(path, seen=None):
    seen = seen if seen is not None else set()
    commands = Counter()
    if path in seen:
        return commands
    seen.add(path)
    for line in sdc_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] in SDC_COMMANDS:
            commands[words[0]] += 1
        sourced = re.search(r"^source\s+.*?(\w+\.sdc)\]?\s*$", line)
        if sourced:
            commands.update(source_commands(path.parent / sourced.group(1), seen))
    return commands


# SESSIONS
def run_session(args, name, settings):
    out = args.work / f"{name}.tsv"
    log = args.work / f"{name}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ, DESIGN=args.design, BUILD_DIR=str(args.stage_dir), PLATFORM_DIR=str(args.platform_dir),
               VIEW_CHECK_OUT=str(out), **settings)
    with open(log, "w") as stream:
        subprocess.run(shlex.split(args.pnr) + [str(ROOT / "flow" / "views_check.tcl")], cwd=ROOT, env=env,
                       stdout=stream, stderr=subprocess.STDOUT)
    rows = [line.split("\t") for line in out.read_text().splitlines()] if out.exists() else []
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error") or "[ERROR" in line]
    if errors or not rows or rows[-1] != ["done"]:
        raise CheckError(f"session {name} did not finish ({errors[0] if errors else 'no end mark'}), see {log}")
    return rows[:-1], log


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{what}: '{text}' is no number")


# SECTIONS
def check_files(args, report, context):
    report.section("FILES")
    names = [f"{args.design}.gds", f"{args.design}.v", f"{args.design}_lvs.v", f"{args.design}.lef",
             f"{args.design}.pins", "NOTES.txt", "sources.sha256"]
    names += [f"{args.design}_{corner}.lib" for corner in args.corners]
    names += [f"{args.design}_{corner}.spef" for corner in args.corners]
    names += [f"{args.design}_{mode}.sdc" for mode in args.modes]
    missing = [name for name in names if not (args.view_dir / name).is_file() or (args.view_dir / name).stat().st_size == 0]
    report.check(not missing, f"{len(names) - len(missing)} of {len(names)} view files present"
                 + (f"; missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        raise CheckError("view files missing")


def check_sources(args, report, context):
    report.section("SOURCES")
    lines = (args.view_dir / "sources.sha256").read_text().split("\n")
    recorded = dict(reversed(line.split(None, 1)) for line in lines if line.strip())
    final_def = [path for path in recorded if path.endswith("/final.def")]
    if not final_def:
        raise CheckError("sources.sha256 names no final.def")
    changed = [path for path, digest in recorded.items() if not Path(path).is_file() or sha256(path) != digest]
    report.check(not changed, f"the views were written from the current final layout ({len(recorded)} files)"
                 + (f"; changed since: {' '.join(changed)}" if changed else ""))
    copies = {f"{args.design}.gds": "final.gds", f"{args.design}.v": "final.v"}
    differ = [copy for copy, source in copies.items()
              if sha256(args.view_dir / copy) != next((digest for path, digest in recorded.items() if path.endswith(f"/{source}")), None)]
    report.check(not differ, f"{' and '.join(copies)} are the final layout's {' and '.join(copies.values())}"
                 + (f"; not: {' '.join(differ)}" if differ else ""))
    context["def_sha256"] = recorded[final_def[0]]


def check_gds(args, report, context):
    report.section("GDS")
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout Python module is missing")
    layout = db.Layout()
    layout.read(str(args.view_dir / f"{args.design}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    top = context["def"]["design"]
    report.check(tops == [top], f"one top cell {top} (found {' '.join(tops)})")
    cell = layout.cell(top)
    units = context["def"]["units"]
    die = tuple(round(value * units) for value in (cell.dbbox().left, cell.dbbox().bottom, cell.dbbox().right, cell.dbbox().top))
    report.check(die == context["def"]["die"], f"outline {die} equals the DEF's die {context['def']['die']}")
    placed = Counter()
    for instance in cell.each_inst():
        placed[instance.cell.name] += 1
    masters = context["def"]["masters"]
    for sram in SRAMS:
        master = layout.cell(sram)
        empty = master is not None and master.bbox().empty()
        report.check(empty and placed[sram] == masters[sram],
                     f"{sram}: {placed[sram]} of the DEF's {masters[sram]} placed, as an empty cell (black box)")
    blank = sorted(name for name in placed if name not in SRAMS and layout.cell(name).bbox().empty())
    report.check(not blank, "every other cell has its layout" + (f"; empty: {' '.join(blank[:5])}" if blank else ""))
    notes = (args.view_dir / "NOTES.txt").read_text()
    report.check(all(sram in notes for sram in SRAMS) and "black box" in notes,
                 "NOTES.txt names both SRAMs as black boxes")


def check_netlists(args, report, context):
    report.section("NETLISTS")
    top, pins, masters = context["def"]["design"], context["def"]["pins"], context["def"]["masters"]
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}

    netlist = read_verilog(args.view_dir / f"{args.design}.v")
    report.check(netlist["module"] == top, f"{args.design}.v: module {netlist['module']}")
    report.check(netlist["ports"] == signal, f"{args.design}.v: {len(netlist['ports'])} port bits with the directions "
                 f"of the DEF's {len(signal)} signal pins")
    logic = Counter({master: count for master, count in masters.items() if not PHYSICAL.match(master)})
    report.check(netlist["masters"] == logic, f"{args.design}.v: {sum(netlist['masters'].values())} instances, "
                 f"the DEF's {sum(logic.values())} without fill, tap and decap cells")

    lvs = read_verilog(args.view_dir / f"{args.design}_lvs.v")
    supplies = {name: pin["direction"] for name, pin in pins.items()}
    report.check(lvs["ports"] == supplies, f"{args.design}_lvs.v: {len(lvs['ports'])} port bits, VDD and VSS among them, "
                 "as in the DEF")
    kept = Counter({master: count for master, count in masters.items() if not FILLER.match(master)})
    fillers = sum(count for master, count in masters.items() if FILLER.match(master))
    report.check(lvs["masters"] == kept, f"{args.design}_lvs.v: {sum(lvs['masters'].values())} instances, the DEF's "
                 f"{sum(masters.values())} without its {fillers} fillers")
    unsupplied = lvs["masters"] - lvs["supplied"]
    report.check(not unsupplied, f"{args.design}_lvs.v: every instance ties VDD and VSS"
                 + (f"; not: {dict(list(unsupplied.items())[:5])}" if unsupplied else ""))


def check_spef(args, report, context):
    report.section("SPEF")
    rules = Path(args.platform_dir) / "rcx_patterns.rules"
    models = len(re.findall(r"^DensityModel \d+", rules.read_text(), re.M))
    report.check(models == 1, f"the kit's rules hold {models} RC model (one, as NOTES.txt says)")
    digests, counts = {}, {}
    for corner in args.corners:
        path = args.view_dir / f"{args.design}_{corner}.spef"
        digest, count, design, total, unit = hashlib.sha256(), 0, None, 0.0, None
        with open(path, "rb") as stream:
            for line in stream:
                if line.startswith(b"*C_UNIT "):
                    unit = line.split()[1:]
                elif line.startswith(b"*DESIGN "):
                    design = line.split(b'"')[1].decode()
                elif line.startswith(b"*D_NET "):
                    count += 1
                    total += float(line.split()[2])
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        digests[corner], counts[corner] = digest.hexdigest(), count
        context["wire_pf"] = total
        report.check(design == context["def"]["design"] and count > 0 and unit == [b"1", b"PF"],
                     f"{path.name}: design {design}, {count} nets, {total:.1f} pF")
    report.check(len(set(digests.values())) == 1, "the corners' SPEF files carry the same extraction"
                 + ("" if len(set(digests.values())) == 1 else f" (they differ: {counts})"))


def check_pin_order(args, report, context):
    report.section("PIN ORDER")
    signal = {name for name, pin in context["def"]["pins"].items() if pin["use"] == "SIGNAL"}
    rows = [line.split() for line in (args.view_dir / f"{args.design}.pins").read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    bad = [row for row in rows if len(row) != 5 or row[0] not in ("north", "south", "east", "west")]
    listed = Counter(row[1] for row in rows if len(row) == 5)
    report.check(not bad and set(listed) == signal and max(listed.values()) == 1,
                 f"{len(listed)} pins listed once each, as the DEF's {len(signal)} signal pins"
                 + (f"; lines not understood: {len(bad)}" if bad else ""))


def check_lef(args, report, context):
    report.section("LEF")
    definition = context["def"]
    units, die, pins = definition["units"], definition["die"], definition["pins"]
    macro = read_lef(args.view_dir / f"{args.design}.lef", units)
    report.check(macro["name"] == definition["design"] and macro["class"] == "BLOCK",
                 f"MACRO {macro['name']}, CLASS {macro['class']}")
    size = (die[2] - die[0], die[3] - die[1])
    report.check(macro["size"] == size, f"SIZE {macro['size'][0] / units} BY {macro['size'][1] / units} "
                 f"equals the DEF's die {size[0] / units} BY {size[1] / units}")
    report.check(len(macro["pins"]) == len(pins), f"{len(macro['pins'])} pins in the LEF, {len(pins)} in the DEF")
    moved, mismatched = [], []
    for name, pin in pins.items():
        abstract = macro["pins"].get(name)
        if abstract is None:
            mismatched.append(f"{name} missing")
            continue
        if abstract["direction"] != pin["direction"] or abstract["use"] != pin["use"]:
            mismatched.append(f"{name} {abstract['direction']}/{abstract['use']} against {pin['direction']}/{pin['use']}")
        shapes = sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in pin["shapes"])
        if abstract["shapes"] != shapes:
            moved.append(name)
    extra = sorted(set(macro["pins"]) - set(pins))
    report.check(not mismatched and not extra, "every pin has the DEF's direction and use"
                 + (f"; {len(mismatched) + len(extra)} not: {' '.join((mismatched + extra)[:5])}" if mismatched or extra else ""))
    report.check(not moved, f"every pin has the DEF's layers and rectangles, from the die's origin"
                 + (f"; {len(moved)} differ: {' '.join(moved[:5])}" if moved else ""))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        report.check(pin is not None and pin["use"] == use and pin["shapes"],
                     f"supply pin {supply}: USE {pin['use'] if pin else None}, "
                     f"{len(pin['shapes']) if pin else 0} rectangles on {' '.join(layers)}")
    layers = sorted({shape[0] for shape in macro["obs"]})
    report.check(bool(macro["obs"]), f"OBS on {len(layers)} layers: {' '.join(layers)}")
    whole = sorted(layer for layer, x0, y0, x1, y1 in macro["obs"] if (x0, y0, x1, y1) == (0, 0) + size)
    supply_layers = sorted({shape[0] for name in ("VDD", "VSS") for shape in macro["pins"].get(name, {"shapes": []})["shapes"]})
    covered = [layer for layer in supply_layers if layer in whole]
    if covered:
        report.note(f"the obstruction covers the whole die on {' '.join(covered)}, where the supply pins lie")


def check_sdc(args, report, context):
    report.section("SDC")
    for mode in args.modes:
        path = args.view_dir / f"{args.design}_{mode}.sdc"
        lines = sdc_lines(path)
        sourcing = [line for line in lines if re.match(r"^source\b", line)]
        report.check(not sourcing, f"{path.name}: no source line" + (f"; found: {sourcing[0]}" if sourcing else ""))
        leftovers = [line for line in lines if not line.startswith("#")
                     and re.search(r"at_mean_arrival|clock_tree_built|/opt/signoff|\$", re.sub(r"\{[^{}]*\}", "", line))]
        report.check(not leftovers, f"{path.name}: no variable and no procedure of the project's SDC"
                     + (f"; found: {leftovers[0][:80]}" if leftovers else ""))
        written = Counter(line.split()[0] for line in lines if line.split() and line.split()[0] in SDC_COMMANDS)
        sources = source_commands(ROOT / "constraints" / f"{mode}.sdc")
        lost = sorted(set(sources) - set(written))
        report.check(not lost and written["create_clock"] > 0,
                     f"{path.name}: every kind of constraint of constraints/{mode}.sdc is written "
                     f"({len(sources)} kinds, {sum(written.values())} lines)" + (f"; lost: {' '.join(lost)}" if lost else ""))
        library = [line for line in lines if line.startswith("set_driving_cell") and "-library" in line]
        report.check(not library, f"{path.name}: set_driving_cell names no corner's library")

        corner = "TT" if "TT" in args.corners else args.corners[0]
        rows, log = run_session(args, f"readback_{mode}", {"VIEW_CHECK": "readback", "VIEW_CORNER": corner,
                                                           "VIEW_MODE": mode, "VIEW_CHECK_SDC": str(path)})
        text = log.read_text()
        during = text.split("VIEW_CHECK read_sdc begin", 1)[-1].split("VIEW_CHECK read_sdc end", 1)[0]
        warnings = [line for line in during.splitlines() if "[WARNING" in line or "[ERROR" in line]
        figures = dict((row[0], row[1]) for row in rows if len(row) == 2)
        report.check("VIEW_CHECK read_sdc end" in text and not warnings and int(figures.get("clocks", 0)) > 0,
                     f"{path.name}: read back into a fresh session on {args.design}.v at {corner} with no warning "
                     f"({figures.get('clocks')} clocks)" + (f"; {len(warnings)} warnings: {warnings[0]}" if warnings else ""))


def output_loads(args):
    loads = {}
    for line in sdc_lines(args.view_dir / f"{args.design}_func.sdc"):
        found = re.match(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if found:
            loads[found.group(2)] = float(found.group(1))
    if not loads:
        raise CheckError("no set_load in the functional SDC view")
    return loads


def check_liberty(args, report, context):
    top, pins = context["def"]["design"], context["def"]["pins"]
    signal = {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    loads = output_loads(args)
    early = {}
    for corner in args.corners:
        report.section(f"LIBERTY {corner}")
        library = read_liberty(args.view_dir / f"{args.design}_{corner}.lib")
        kit = (Path(args.platform_dir) / "lib/NLDM" / f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib").read_text()
        kit_voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", kit).group(1))
        kit_temperature = float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", kit).group(1))
        voltage = number(library.attrs.get("nom_voltage", "-"), "nom_voltage")
        temperature = number(library.attrs.get("nom_temperature", "-"), "nom_temperature")
        report.check(library.args == [f"{args.design}_{corner}"] and voltage == kit_voltage and temperature == kit_temperature,
                     f"library {' '.join(library.args)} at {voltage} V and {temperature} C, as the kit's {corner} cells")
        units = library.attrs.get("time_unit"), dict(library.complex).get("capacitive_load_unit")
        report.check(units == ("1ps", ["1", "fF"]), f"units {units[0]} and {units[1]}")
        cells = library.find("cell")
        report.check([cell.args[0] for cell in cells] == [top], f"one cell {top}")
        if len(cells) != 1:
            continue
        directions = {name: pin.attrs.get("direction") for name, pin in liberty_pins(cells[0]).items()}
        report.check(directions == signal, f"{len(directions)} pins with the directions of the DEF's {len(signal)} signal pins")
        arcs = liberty_arcs(library, cells[0], loads)

        rows, _ = run_session(args, f"ports_{corner}", {
            "VIEW_CHECK": "ports", "VIEW_CORNER": corner, "VIEW_CHECK_SDC": str(args.view_dir / f"{args.design}_func.sdc"),
            "VIEW_CHECK_INPUTS": INPUT_PATTERNS, "VIEW_CHECK_OUTPUTS": OUTPUT_PATTERNS})
        unannotated = [row for row in rows if row[0] == "unannotated"]
        loaded = [row[1] for row in unannotated if row[2] != "0"]
        report.check(not loaded, f"{args.design}_{corner}.spef annotates every driver with a load "
                     f"({len(unannotated) - len(loaded)} without loads left out)" + (f"; not: {' '.join(loaded[:5])}" if loaded else ""))
        session, derated, crossing, unclocked = {}, {}, [], []
        for row in rows:
            if row[0] == "input" and len(row) == 9:
                port, clock, launch = row[1], row[2], row[3]
                if launch != clock or clock == "-":
                    (unclocked if "-" in (launch, clock) else crossing).append(port)
                    continue
                period = number(row[4], "period")
                if row[5] != "-":
                    session[(port, clock, "setup")] = period - number(row[5], "arrival") - number(row[6], "slack")
                if row[7] != "-":
                    session[(port, clock, "hold")] = number(row[7], "arrival") - number(row[8], "slack")
            elif row[0] == "output" and len(row) == 7:
                port, clock = row[1], row[2]
                for kind, value, with_derates in (("late", row[5], row[3]), ("early", row[6], row[4])):
                    if value != "-":
                        session[(port, clock, kind)] = number(value, "arrival")
                        derated[(port, clock, kind)] = number(with_derates, "arrival")
            elif row[0] != "unannotated":
                raise CheckError(f"session line not understood: {' '.join(row)}")
        chosen = {key: value for key, value in arcs.items()
                  if re.match(pattern_regex(INPUT_PATTERNS if key[2] in ("setup", "hold") else OUTPUT_PATTERNS), key[0])}
        compare_arcs(report, corner, chosen, session, derated, set(crossing), set(unclocked))
        early[corner] = {key: value for key, value in arcs.items() if key[2] == "early"}
    check_order(report, early, args.corners)


def compare_arcs(report, corner, arcs, session, derated, crossing, unclocked):
    kinds = {"setup": "setup constraint", "hold": "hold constraint", "late": "clock to output, late", "early": "clock to output, early"}
    only_view = sorted(key for key in arcs if key not in session and key[0] not in crossing | unclocked)
    only_session = sorted(key for key in session if key not in arcs)
    report.check(not only_view and not only_session,
                 f"every arc of the view on the sampled ports has a path in the session at {corner}, and the reverse"
                 + (f"; view only: {only_view[:3]}" if only_view else "") + (f"; session only: {only_session[:3]}" if only_session else ""))
    if crossing:
        report.note(f"inputs whose worst path crosses to the other clock are not compared: {' '.join(sorted(crossing))}")
    if unclocked:
        report.note(f"inputs without a clocked path are not compared: {' '.join(sorted(unclocked))}")
    for kind, title in kinds.items():
        keys = sorted(key for key in arcs if key[2] == kind and key in session)
        if not keys:
            report.check(False, f"{title}: no arc compared at {corner}")
            continue
        differences = {key: arcs[key] - session[key] for key in keys}
        worst = max(keys, key=lambda key: abs(differences[key]))
        report.check(abs(differences[worst]) <= ARC_TOLERANCE,
                     f"{title}: {len(keys)} arcs within {ARC_TOLERANCE:g} ps of the session, worst {worst[0]} "
                     f"{differences[worst]:+.2f} ps (view {arcs[worst]:.2f}, session {session[worst]:.2f})")
        for key in sample(keys, session, kind):
            line = f"{key[0]:<20} {key[1]:<9} view {arcs[key]:9.2f}  session {session[key]:9.2f}  {differences[key]:+6.2f} ps"
            report.note(line + (f"  (with the SDC's derates {derated[key]:.2f})" if key in derated else ""))


def sample(keys, figures, kind):
    """The ports with the largest figures in each group, as the ones nearest to failing at the top."""
    chosen = []
    for pattern in (INPUT_PATTERNS if kind in ("setup", "hold") else OUTPUT_PATTERNS).split():
        group = [key for key in keys if re.match(pattern_regex(pattern), key[0])]
        chosen += sorted(group, key=lambda key: -figures[key])[:SAMPLES]
    return chosen


def check_order(report, early, corners):
    report.section("CORNERS")
    ranked = sorted(corners, key=lambda corner: {"FF": 0, "TT": 1, "SS": 2}.get(corner, 1))
    keys = set.intersection(*(set(values) for values in early.values())) if early else set()
    wrong = [key for key in keys if any(early[fast][key] >= early[slow][key] for fast, slow in zip(ranked, ranked[1:]))]
    report.check(bool(keys) and not wrong, f"early clock to output rises from {' to '.join(ranked)} on all {len(keys)} "
                 f"outputs" + (f"; not on {len(wrong)}, such as {sorted(wrong)[0][0]}" if wrong else ""))
    report.note(ORDER_REASON)


def check_signoff(args, report, context):
    report.section("SIGN-OFF")
    if args.signoff_dir is None:
        report.note("NOT COMPARED: --no-signoff; make check-views compares the views with the sign-off run of this layout")
        return
    run = Path(args.signoff_dir)
    verdict = json.loads((run / "report.json").read_text())
    inputs = verdict.get("inputs", {})
    key = f"build/{args.design}/final.def"
    judged = inputs.get(key) or next((digest for name, digest in inputs.items() if name.endswith(f"/{args.design}/final.def")), None)
    report.check(judged == context["def_sha256"], f"sign-off run {verdict.get('name')} ({verdict.get('verdict')}) judged "
                 f"the final.def that the views come from" + ("" if judged else f" (no {key} among its inputs)"))
    figures = verdict.get("checks", {}).get("parasitics", {}).get("figures", {})
    wire = {corner: figures.get(f"wire_capacitance_{corner}_pf", {}).get("value") for corner in args.corners}
    if not all(wire.values()):
        raise CheckError("report.json gives no wire capacitance for every corner")
    report.note("per-port figures from timing/func/CORNER/sta.tsv: each output's setup slack, and for each input the "
                "worst endpoint whose worst path starts there; the sessions read sign-off's effective.sdc")
    report.note("an output's slack is taken as sign-off's timer gives it: period - uncertainty - output delay - arrival "
                "+ arrival at the reference pin")
    for corner in args.corners:
        folder = run / "timing" / "func" / corner
        inputs_so, outputs_so = signoff_slacks(folder / "sta.tsv")
        constraints = effective_constraints(folder / "effective.sdc", set(outputs_so))
        references = sorted({reference for _, _, reference in constraints["outputs"].values()})
        ports_file = args.work / f"signoff_{corner}.ports"
        ports_file.write_text("".join(f"input {{{port}}} {{{end}}}\n" for port, (end, _) in sorted(inputs_so.items()))
                              + "".join(f"output {{{port}}}\n" for port in sorted(outputs_so))
                              + "".join(f"reference {{{pin}}}\n" for pin in references))
        expected = len(inputs_so) + len(outputs_so)
        for source, spef in (("sign-off's SPEF", run / "parasitics" / f"{corner}.spef"),
                             ("views", args.view_dir / f"{args.design}_{corner}.spef")):
            name = f"signoff_{corner}" + ("_own" if source != "views" else "")
            rows, _ = run_session(args, name, {"VIEW_CHECK": "signoff", "VIEW_CORNER": corner, "VIEW_CHECK_SPEF": str(spef),
                                               "VIEW_CHECK_SDC": str(folder / "effective.sdc"),
                                               "VIEW_CHECK_PORTS": str(ports_file)})
            slacks = session_slacks(rows, inputs_so, outputs_so, constraints)
            missing = expected - len(slacks)
            if source != "views":
                gap = {key: mine - theirs for key, (mine, theirs) in slacks.items()
                       if key[0] == "output" or key[1] in constraints["inputs"]}
                allowed = {key: VIEWS_SHARE * port_period(constraints, key) for key in gap}
                worst = max(gap, key=lambda key: abs(gap[key]) / allowed[key])
                outside = sum(1 for key in gap if abs(gap[key]) > allowed[key])
                close = sum(1 for value in gap.values() if abs(value) <= 0.5)
                report.check(not missing and not outside,
                             f"{corner} with {source}: {len(gap) - outside} of {len(gap)} port slacks within "
                             f"{VIEWS_SHARE:.0%} of their clock's period of sign-off ({close} within 0.5 ps), "
                             f"worst {worst[1]} {gap[worst]:+.2f} ps against {allowed[worst]:.1f} ps")
                continue
            report.check(not missing, f"{corner}: {len(inputs_so)} inputs and {len(outputs_so)} outputs with sign-off "
                         f"figures timed with the views' SPEF" + (f"; {missing} not" if missing else ""))
            # An input with no input delay (a reset pin under set_max_delay) has no port budget to compare.
            unclocked = sorted(port for kind, port in slacks if kind == "input" and port not in constraints["inputs"])
            if unclocked:
                report.note(f"{corner}: not compared, no input delay: {' '.join(unclocked)}")
            for kind, patterns in (("input", INPUT_PATTERNS), ("output", OUTPUT_PATTERNS)):
                keys = sorted(key for key in slacks if key[0] == kind and not (kind == "input" and key[1] in unclocked))
                if not keys:
                    report.check(False, f"{corner} {kind} slack: nothing compared")
                    continue
                gap = {key: slacks[key][0] - slacks[key][1] for key in keys}
                allowed = {key: VIEWS_SHARE * port_period(constraints, key) for key in keys}
                worst = max(keys, key=lambda key: abs(gap[key]) / allowed[key])
                outside = sum(1 for key in keys if abs(gap[key]) > allowed[key])
                report.check(not outside, f"{corner} {kind} slack with the views' SPEF: {len(keys) - outside} of {len(keys)} "
                             f"ports within {VIEWS_SHARE:.0%} of their clock's period of sign-off, worst {worst[1]} "
                             f"{gap[worst]:+.2f} ps against {allowed[worst]:.1f} ps "
                             f"(views {slacks[worst][0]:.2f}, sign-off {slacks[worst][1]:.2f})")
                for pattern in patterns.split():
                    group = [key for key in keys if re.match(pattern_regex(pattern), key[1])]
                    if group:
                        key = max(group, key=lambda key: abs(gap[key]))
                        report.note(f"{key[1]:<20} views {slacks[key][0]:9.2f}  sign-off {slacks[key][1]:9.2f}  {gap[key]:+6.2f} ps")
    report.note(f"wire capacitance: {context['wire_pf']:.1f} pF in the views' SPEF, "
                f"{', '.join(f'{value:.1f} pF at {corner}' for corner, value in wire.items())} in sign-off's")


def port_period(constraints, key):
    kind, port = key
    clock = constraints["outputs"][port][0] if kind == "output" else constraints["inputs"].get(port)
    if clock not in constraints["clocks"]:
        raise CheckError(f"no clock for {kind} {port} in sign-off's effective constraints")
    return constraints["clocks"][clock][0]


def session_slacks(rows, inputs_so, outputs_so, constraints):
    """The session's slack and sign-off's, by port."""
    mine = {(row[0], row[1]): row[2:] for row in rows if row[0] in ("input", "output", "reference")}
    slacks = {}
    for port, (_, value) in inputs_so.items():
        found = mine.get(("input", port))
        if found and found[2] != "-":
            slacks[("input", port)] = (number(found[2], "slack"), value)
    for port, value in outputs_so.items():
        found = mine.get(("output", port))
        if port not in constraints["outputs"] or not found or found[0] == "-":
            continue
        clock, delay, reference = constraints["outputs"][port]
        period, uncertainty = constraints["clocks"][clock]
        anchor = number(mine[("reference", reference)][0], "reference arrival")
        slacks[("output", port)] = (period - uncertainty - delay - number(found[0], "arrival") + anchor, value)
    return slacks


def signoff_slacks(path):
    inputs, outputs = {}, {}
    for line in path.read_text().splitlines():
        row = line.split("\t")
        if row[:3] == ["slack", "max", "setup"] and len(row) == 7:
            value = number(row[4], "sign-off slack") * 1000
            if re.match(pattern_regex(INPUT_PATTERNS), row[6]) and value < inputs.get(row[6], (None, float("inf")))[1]:
                inputs[row[6]] = (row[5], value)
        elif row[:3] == ["slack", "max", "output setup"] and len(row) == 7:
            if re.match(pattern_regex(OUTPUT_PATTERNS), row[5]):
                outputs[row[5]] = number(row[4], "sign-off slack") * 1000
    if not inputs or not outputs:
        raise CheckError(f"{path} holds no input or no output slack")
    return inputs, outputs


def pattern_regex(patterns):
    return "|".join(pattern.replace("*", ".*") + "$" for pattern in patterns.split())


def effective_constraints(path, outputs):
    clocks, found, input_clocks = {}, {}, {}
    periods, uncertainties = {}, {}
    for line in sdc_lines(path):
        clock = re.match(r"^create_clock -name (\S+) -period (\S+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2)) * 1000
        uncertainty = re.match(r"^set_clock_uncertainty -setup (\S+) (\S+)$", line)
        if uncertainty:
            uncertainties[uncertainty.group(2)] = float(uncertainty.group(1)) * 1000
        delay = re.match(r"^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max -add_delay "
                         r"-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$", line)
        if delay and delay.group(4) in outputs:
            found[delay.group(4)] = (delay.group(2), float(delay.group(1)) * 1000, delay.group(3))
        arrival = re.match(r"^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$", line)
        if arrival:
            input_clocks[arrival.group(2)] = arrival.group(1)
    for name, period in periods.items():
        clocks[name] = (period, uncertainties.get(name, 0.0))
    if not found or not clocks:
        raise CheckError(f"{path}: no clocks or no output delays with a reference pin")
    return {"clocks": clocks, "outputs": found, "inputs": input_clocks}


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the final layout and its sign-off run.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage-dir", type=Path, required=True, help="folder of final.odb, final.def")
    parser.add_argument("--view-dir", type=Path, required=True)
    parser.add_argument("--platform-dir", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7")))
    parser.add_argument("--pnr", required=True, help="command that runs a layout session on a Tcl script")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--work", type=Path, help="folder of the check's sessions; default VIEW_DIR/check")
    parser.add_argument("--report", type=Path, help="default VIEW_DIR/check.txt")
    signoff = parser.add_mutually_exclusive_group(required=True)
    signoff.add_argument("--signoff-dir", help="build/signoff/NAME of the sign-off run of this layout")
    signoff.add_argument("--no-signoff", action="store_true")
    args = parser.parse_args()
    args.stage_dir, args.view_dir = args.stage_dir.resolve(), args.view_dir.resolve()
    args.work = (args.work or args.view_dir / "check").resolve()
    args.report = args.report or args.view_dir / "check.txt"
    args.work.mkdir(parents=True, exist_ok=True)

    report = Report()
    report.lines.append(f"Views of {args.design} in {args.view_dir}")
    report.lines.append("Tolerance, LEF against DEF: none beyond the database unit, because both are written from one database.")
    report.lines.append(f"Tolerance, views against a session of the layout: {ARC_TOLERANCE:g} ps, because {ARC_REASON}.")
    context = {}
    sections = [check_files, check_sources, check_gds, check_netlists, check_spef, check_pin_order, check_lef,
                check_sdc, check_liberty, check_signoff]
    for section in sections:
        if section is check_gds:
            try:
                context["def"] = read_def(args.stage_dir / "final.def")
            except (OSError, CheckError) as error:
                report.check(False, f"final DEF: {error}")
                break
        before = report.passed + report.failed
        try:
            section(args, report, context)
        except (OSError, CheckError, KeyError, ValueError) as error:
            report.check(False, f"{section.__name__[6:]}: {error}")
            if section is check_files:
                break
        if report.passed + report.failed == before and section is not check_signoff:
            report.check(False, f"{section.__name__[6:]}: no result")

    if args.signoff_dir:
        report.lines.insert(3, f"Tolerance, port slack of a session against sign-off: {VIEWS_SHARE:.0%} of the port's "
                               f"clock period, because {VIEWS_REASON}.")
    verdict = "FAIL" if report.failed else "PASS"
    tail = "" if args.signoff_dir or report.failed else ", sign-off figures not compared"
    report.lines.append("")
    report.lines.append(f"{verdict} views of {args.design}: {report.passed} passed, {report.failed} failed{tail}")
    text = "\n".join(report.lines) + "\n"
    args.report.write_text(text)
    print(text, end="")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

import re
from pathlib import Path


# A layout's file sources the shared one first, so files are read in order, each source line in
# its place, and the last set of a name wins as in the flow.
def read_settings(paths):
    settings = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise ValueError(f"missing settings file {path}")
        for line in path.read_text().splitlines():
            line = line.split(";#")[0].strip()
            source = re.match(r"source\s+.*?([\w.]+\.tcl)\]?$", line)
            if source:
                settings.update(read_settings([path.parent / source.group(1)]))
                continue
            match = re.match(r"set\s+(\w+)\s+(.+)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip('{}"').split()
    return settings


def number(settings, name):
    value = settings.get(name)
    if not value:
        raise ValueError(f"no {name} in the settings")
    try:
        return float(value[0])
    except ValueError:
        raise ValueError(f"{name} is {' '.join(value)}, not a number") from None


# A maximum, where a layout sets one, replaces the target and its tolerance.
def utilization_bound(settings):
    if settings.get("utilization_max_pct"):
        return {"max": number(settings, "utilization_max_pct")}
    return {"target": number(settings, "utilization_target_pct"),
            "tolerance": number(settings, "utilization_tolerance_pct")}


def within_bound(utilization, bound):
    if "max" in bound:
        return utilization <= bound["max"], f"at most {bound['max']:g}%"
    passed = abs(utilization - bound["target"]) <= bound["tolerance"]
    return passed, f"{bound['target']:g} +- {bound['tolerance']:g}%"

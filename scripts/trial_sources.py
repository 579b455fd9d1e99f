#!/usr/bin/env python3
import sys
import tomllib

# FEED POINTS
# The sign-off configuration's bump feed points as source files of the static drop analysis, one per
# rail: x, y, size in um and volts. The size is a strap's width under the bump.
SUPPLY_VOLTS = {"VDD": 0.63, "VSS": 0.0}
STRAP_WIDTH_UM = 1.6

config_path, prefix = sys.argv[1:3]
with open(config_path, "rb") as config_file:
    sources = tomllib.load(config_file).get("power", {}).get("sources", {})
for rail, volts in SUPPLY_VOLTS.items():
    points = sources.get(rail)
    if not points:
        sys.exit(f"trial_sources: {config_path} has no feed points for {rail}")
    with open(f"{prefix}.{rail}", "w") as out:
        for layer, x, y in points:
            out.write(f"{x}, {y}, {STRAP_WIDTH_UM}, {volts}\n")
    print(f"{rail}: {len(points)} feed points")

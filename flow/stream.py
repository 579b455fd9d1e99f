import glob
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = os.environ["STREAM_DEF"], os.environ["STREAM_GDS"]

# READ THE LAYOUT
# The technology's layer map and DEF settings, with every LEF named by its full path so that vias
# are found wherever the DEF lies.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
    f"{platform}/lef/fakeram7_256x256.lef", f"{platform}/lef/fakeram7_256x32.lef"]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell's abstract is emptied and filled again from the kit's GDS. The memories have no GDS
# in the kit, so they stay empty and are checked as black boxes at their LEF pins.
placed = {layout.cell(index).name for index in top.each_child_cell()}
libraries = []
drawn = set()
for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    if names & placed:
        libraries.append(path)
        drawn |= names
for name in placed:
    cell = layout.cell(name)
    if name in drawn or name.startswith("fakeram7_"):
        cell.clear()
for path in libraries:
    layout.read(path)

empty = sorted(name for name in placed
               if layout.cell(name).bbox().empty() and not name.startswith("fakeram7_"))
if empty:
    sys.exit(f"cells with no layout in the kit's GDS: {' '.join(empty)}")

# PINS
# Port shapes come on the pin datatype only, so they are copied to the drawn one, where the
# rule deck and the net trace look for metal.
for number in [19, 20] + [10 * level for level in range(3, 10)]:
    pins = layout.find_layer(number, 251)
    if pins is not None:
        top.shapes(layout.layer(number, 0)).insert(top.shapes(pins))

# WRITE THE TOP CELL AND WHAT IT HOLDS
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(gds_file)
print(f"wrote {gds_file}: {len(placed)} masters, {len(libraries)} cell libraries")

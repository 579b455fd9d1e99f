# Mask change list: compares two GDS files layer by layer and lists the layers whose geometry differs.
# Run as: MASK_BASE=A.gds MASK_REVISION=B.gds MASK_LAYERS=asap7.lyp MASK_OUT=list.txt klayout -zz -r mask_list.py
# Each layer's geometry is digested through the cell tree (a cell's own shapes on the layer, and each
# placement of a child that has shapes there), so two layouts with the same cells in the same places
# give the same digest on every layer they share. It fails if a layer other than metal and via differs.
import hashlib
import os
import re
import sys

import pya

METAL_OR_VIA = re.compile(r'^(M\d+|V\d+|Pad)\b')


def layer_names(path):
    names = {}
    with open(path) as handle:
        for layer, datatype, text in re.findall(r'<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>', handle.read()):
            names[(int(layer), int(datatype))] = text.strip()
    return names


def digests(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'mask_list: FAIL {path} has {len(tops)} top cells')
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        memo = {}

        def digest(cell_index):
            if cell_index in memo:
                return memo[cell_index]
            cell = layout.cell(cell_index)
            parts = sorted(str(shape.polygon) if shape.is_polygon() or shape.is_box() or shape.is_path()
                           else str(shape) for shape in cell.shapes(index).each())
            for instance in cell.each_inst():
                child = digest(instance.cell_index)
                if child:
                    parts.append(f'{child} {instance.trans} {instance.na} {instance.nb} {instance.a} {instance.b}')
            value = hashlib.sha256('\n'.join(sorted(parts)).encode()).hexdigest() if parts else ''
            memo[cell_index] = value
            return value

        result[(info.layer, info.datatype)] = digest(tops[0].cell_index())
    return result


base = digests(os.environ['MASK_BASE'])
revision = digests(os.environ['MASK_REVISION'])
names = layer_names(os.environ['MASK_LAYERS'])
lines = []
changed = []
for key in sorted(set(base) | set(revision)):
    if base.get(key, '') != revision.get(key, ''):
        name = names.get(key, 'unnamed')
        changed.append((key, name))
lines.append(f'base {os.environ["MASK_BASE"]}')
lines.append(f'revision {os.environ["MASK_REVISION"]}')
lines.append(f'{len(set(base) | set(revision))} layers compared, {len(changed)} differ:')
for (layer, datatype), name in changed:
    kind = 'metal or via' if METAL_OR_VIA.match(name) else 'BASE LAYER'
    lines.append(f'  {layer:3d}/{datatype:<3d} {name:24s} {kind}')
base_layers = [name for _, name in changed if not METAL_OR_VIA.match(name)]
if base_layers:
    lines.append(f'mask_list: FAIL base layers differ: {", ".join(base_layers)}')
else:
    lines.append('mask_list: PASS only metal and via layers differ')
with open(os.environ['MASK_OUT'], 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print('\n'.join(lines))
sys.exit(1 if base_layers else 0)

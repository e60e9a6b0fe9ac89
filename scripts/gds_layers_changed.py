#!/usr/bin/env python3
# GDS layers changed between two layouts

import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
parser.add_argument("--allowed", default="", help="layer names that may differ, separated by spaces")
parser.add_argument("--out", required=True, help="table of every layer, tab separated")
args = parser.parse_args()

# Name the layers from the kit's layer map
with open(args.tech) as handle:
    pairs = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", handle.read())
names = {(int(layer), int(datatype)): name for name, layer, datatype in pairs}
if not names:
    sys.exit(f"gds_layers_changed: no layer map in {args.tech}")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"gds_layers_changed: no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers_changed: {path} has {len(tops)} top cells")
    print(f"gds_layers_changed: read {path}, top cell {tops[0].name}", flush=True)
    return layout, tops[0]


before, before_top = read(args.before)
after, after_top = read(args.after)
if before_top.name != after_top.name:
    sys.exit(f"gds_layers_changed: top cells {before_top.name} and {after_top.name} differ")

# Find where the two layouts may differ, by layer
# Cells are compared by their own shapes, so a cell placed many times is read
# once. The top cell's shapes and instances that differ give boxes, inside
# which the flat shapes of each layer are compared, so a layer counts as
# changed only where its mask changes.
def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        labels = set()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels.add((shape.text.string, shape.text.x, shape.text.y))
        if not region.is_empty() or labels:
            shapes[layer_key(layout, index)] = (region, labels)
    return shapes


def instances(layout, cell):
    placed = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans))
        placed.setdefault(key, []).append(instance.bbox())
    return placed


suspects = {}
label_changes = {}
names_before = {cell.name: cell for cell in before.each_cell()}
names_after = {cell.name: cell for cell in after.each_cell()}
for name in sorted(set(names_before) | set(names_after)):
    if name == before_top.name:
        continue
    if name not in names_before or name not in names_after:
        continue
    shapes_before = own_shapes(before, names_before[name])
    shapes_after = own_shapes(after, names_after[name])
    if set(shapes_before) != set(shapes_after) or any(
            not (shapes_before[key][0] ^ shapes_after[key][0]).is_empty() or shapes_before[key][1] != shapes_after[key][1]
            for key in shapes_before):
        sys.exit(f"gds_layers_changed: cell {name} differs inside, which a metal change cannot do")

start = time.time()
shapes_before = own_shapes(before, before_top)
shapes_after = own_shapes(after, after_top)
for key in set(shapes_before) | set(shapes_after):
    region_before, labels_before = shapes_before.get(key, (db.Region(), set()))
    region_after, labels_after = shapes_after.get(key, (db.Region(), set()))
    for polygon in (region_before ^ region_after).each():
        suspects.setdefault(key, []).append(polygon.bbox())
    if labels_before != labels_after:
        label_changes[key] = len(labels_before ^ labels_after)
placed_before = instances(before, before_top)
placed_after = instances(after, after_top)
moved = 0
for key in set(placed_before) | set(placed_after):
    boxes_before = placed_before.get(key, [])
    boxes_after = placed_after.get(key, [])
    if len(boxes_before) == len(boxes_after):
        continue
    moved += 1
    layout = before if boxes_before else after
    cell = layout.cell(layout.cell_by_name(key[0]))
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            suspects.setdefault(layer_key(layout, index), []).extend(boxes_before or boxes_after)
print(f"gds_layers_changed: top cell compared in {time.time() - start:.0f} s, {moved} placements differ", flush=True)


def flat_inside(layout, top, key, boxes):
    index = layout.find_layer(*key)
    region = db.Region()
    if index is None:
        return region
    for box in boxes:
        clip = db.Region(box)
        region += db.Region(top.begin_shapes_rec_touching(index, box)) & clip
    return region

dbu2 = before.dbu * before.dbu
rows = {}
for key, boxes in suspects.items():
    boxes = list(db.Region(boxes).merged().each())
    boxes = [polygon.bbox() for polygon in boxes]
    difference = flat_inside(before, before_top, key, boxes) ^ flat_inside(after, after_top, key, boxes)
    if not difference.is_empty():
        rows[key] = (difference.count(), difference.area() * dbu2)
for key in label_changes:
    rows.setdefault(key, (0, 0.0))

keys = sorted({layer_key(layout, index) for layout in (before, after) for index in layout.layer_indexes()})
table = []
for key in keys:
    name = names.get(key, f"{key[0]}/{key[1]}")
    polygons, area_um2 = rows.get(key, (0, 0.0))
    labels = label_changes.get(key, 0)
    changed = key in rows
    table.append((name, key, polygons, area_um2, labels, changed))
    print(f"gds_layers_changed: {name} ({key[0]}/{key[1]}) {'changed' if changed else 'same'}, "
          f"{polygons} differing polygons, {area_um2:.3f} um2, {labels} labels", flush=True)

# Write the table and judge the changed layers
allowed = set(args.allowed.split())
with open(args.out, "w") as handle:
    handle.write("layer\tgds\tdiffering_polygons\tdiffering_um2\tdiffering_labels\tchanged\n")
    for name, key, polygons, area_um2, labels, changed in table:
        handle.write(f"{name}\t{key[0]}/{key[1]}\t{polygons}\t{area_um2:.4f}\t{labels}\t{'yes' if changed else 'no'}\n")
changed_layers = [row[0] for row in table if row[5]]
outside = [name for name in changed_layers if allowed and name not in allowed]
print(f"gds_layers_changed: {len(changed_layers)} of {len(table)} layers changed: {' '.join(changed_layers) or 'none'}")
if outside:
    print(f"gds_layers_changed: FAIL, layers outside the allowed set changed: {' '.join(outside)}")
    sys.exit(1)
print(f"gds_layers_changed: table in {args.out}")

# GDS merge

import os
import re
import sys

import pya

# Name the kit's files
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
flavours = ("L", "SL")
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours]
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeram_256x64")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in flavours]

# The kit ships no layout for its fake SRAMs, which stay empty black boxes
allow_empty = re.compile(r"fakeram.*")

in_def = globals().get("def")
out_gds = globals().get("gds")
if not in_def or not out_gds:
    sys.exit("gds: give -rd def=FILE -rd gds=FILE")
print(f"gds: {in_def} to {out_gds}")

# Read the DEF with the layer map of the kit and absolute LEF paths
# The technology file's own LEF path counts from the DEF's folder, which
# loses the vias without an error.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells from the DEF")

# Empty the cells that the DEF reader drew from their LEF, keeping its vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' layouts over them
for path in cell_gds:
    layout.read(path)
    print(f"gds: read {path}")

# Keep the top cell's tree alone and check that every cell has a layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allow_empty.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout, left as a black box")
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

merged.write(out_gds)
print(f"gds: wrote {out_gds}, {merged.cells()} cells")

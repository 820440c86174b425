# GDS merge

import os
import re
import sys

import klayout.db as db

block = os.environ["BLOCK"]
build = os.environ["BUILD_DIR"]
def_file = os.path.join(build, "6_final.def")
gds_file = os.path.join(build, "6_final.gds")
lef_files = [os.path.abspath(path) for path in
             [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
kit_gds = os.environ["KIT_GDS"].split()
black_boxes = set(os.environ.get("BLACK_BOXES", "").split())

# Read the routed layout with the platform's layer map
# The LEF files are named here with their absolute paths, because the reader
# takes a relative one from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(block)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {block}")

# Empty the cells that the LEF views drew
masters = set()
for lef in lef_files[1:]:
    with open(lef) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
used = {layout.cell(index).name for index in top.called_cells()}
for name in sorted(used & masters):
    layout.cell(name).clear()
print(f"gds: {len(used & masters)} masters placed, {len(used & black_boxes)} of them black boxes")

# Merge the kit's cell layouts
for gds in kit_gds:
    print(f"gds: merging {gds}")
    layout.read(gds)

# Fill the hardened blocks from their own GDS
# A block's GDS holds the kit cells and the memories' empty cells too: its
# instances are pointed at the cells already merged, so that no cell is drawn
# twice.
for source_gds in os.environ.get("BLOCK_GDS", "").split():
    print(f"gds: merging {source_gds}")
    source = db.Layout()
    source.read(source_gds)
    for source_top in source.top_cells():
        target = layout.cell(source_top.name)
        if target is None:
            continue
        target.clear()
        for layer in source.layer_indexes():
            info = source.get_info(layer)
            target.shapes(layout.layer(info)).insert(source_top.shapes(layer))
        for instance in source_top.each_inst():
            name = source.cell(instance.cell_index).name
            child = layout.cell(name)
            if child is None:
                child = layout.create_cell(name)
                child.copy_tree(source.cell(instance.cell_index))
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)

# Keep the block and what it places
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(block).copy_tree(top)

# Every placed cell needs a layout, except the black boxes
missing = []
for cell in merged.each_cell():
    if cell.name != block and cell.is_empty() and cell.name not in black_boxes:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

# Write no timestamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, {merged.cells()} cells")

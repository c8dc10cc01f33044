# GDS merge of a routed DEF

import glob
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["GDS_DEF"]
out_path = os.environ["GDS_OUT"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
cell_lefs.append(os.path.join(platform, "lef", "fakeregfile_64x64.lef"))
block_lefs = os.environ.get("GDS_BLOCK_LEFS", "").split()
block_gds = os.environ.get("GDS_BLOCKS", "").split()
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# Take the layer map and reader options of the kit's technology, with the LEF paths made absolute,
# because the technology file counts them from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + block_lefs
options.lefdef_config.read_lef_with_def = False

# Read the DEF with the cells as LEF abstracts
print(f"reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"top cell {top.name}, {layout.cells()} cells, dbu {layout.dbu}")

# Find the names of the library cells
masters = set()
for path in cell_lefs:
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

# Read the cell layouts
library = db.Layout()
for path in cell_gds:
    print(f"reading {path}")
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-9:
    sys.exit(f"cell layouts have dbu {library.dbu}, the DEF {layout.dbu}")

# Replace each abstract by its layout; a cell that the pattern allows stays empty
replaced = 0
empty = []
missing = []
for cell_index in list(top.each_child_cell()):
    cell = layout.cell(cell_index)
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        if allow_empty.fullmatch(cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"cells: {replaced} replaced by their layout, {len(empty)} left empty ({', '.join(sorted(empty))})")
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing))}")

# Put each hardened block's own layout in place of its abstract. Its library cells are the ones above,
# and its other cells (its top and vias) are copied under names of their own.
def library_cell(name):
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
        source = library.cell(name)
        if source is not None:
            cell.copy_tree(source)
        elif not allow_empty.fullmatch(name):
            sys.exit(f"no layout for {name}, a cell of a block")
    return cell


for path in block_gds:
    print(f"reading {path}")
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{path} has dbu {block.dbu}, the DEF {layout.dbu}")
    block_top = block.top_cell()
    abstract = layout.cell(block_top.name)
    if abstract is None:
        sys.exit(f"the DEF places no {block_top.name}")
    abstract.clear()
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    targets = {}
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            targets[cell.cell_index()] = abstract
        elif cell.name in masters or allow_empty.fullmatch(cell.name):
            targets[cell.cell_index()] = library_cell(cell.name)
        else:
            targets[cell.cell_index()] = layout.create_cell(f"{block_top.name}_{cell.name}")
    copied = 0
    for cell in block.each_cell():
        target = targets[cell.cell_index()]
        if cell.name in masters or allow_empty.fullmatch(cell.name):
            continue
        for index, target_index in layers.items():
            target.shapes(target_index).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = targets[array.cell_index].cell_index()
            target.insert(array)
        copied += 1
    print(f"block {block_top.name}: {copied} cells of its own copied from {path}")

layout.write(out_path)
print(f"wrote {out_path}")

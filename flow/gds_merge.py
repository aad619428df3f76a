import os
import re
import sys

import pya

# Arguments come as KLayout's -rd variables: design, tech_file, def_file,
# lef_files, gds_files, allow_empty and out_file.

# LAYOUT FROM THE DEF
# The LEF files are given with their full paths, because the technology
# file's own paths count from the DEF's folder and the vias would be lost.
# A LEF that the reader cannot find is only a warning there, and its
# macros are then placed from an empty outline.
missing = [path for path in lef_files.split() + gds_files.split() if not os.path.isfile(path)]
if missing:
    print(f"GDS error: missing {' '.join(missing)}")
    sys.exit(1)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The cells from the LEF abstracts are emptied and take the drawn layouts.
# The DEF's own vias take the design's name, because a block's GDS can hold
# a via of the same name and another shape, which would overwrite them.
own_cells = set()
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
        own_cells.add(cell.name)
    elif cell.cell_index() != top_index:
        cell.clear()
own_cells.add(design)

# MERGE
# A drawn layout may replace only an emptied abstract.
for path in gds_files.split():
    drawn = pya.Layout()
    drawn.read(path)
    clashes = sorted(own_cells.intersection(cell.name for cell in drawn.each_cell()))
    if clashes:
        print(f"GDS error: {path} holds cells of the design's own: {' '.join(clashes[:5])}")
        sys.exit(1)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

# CHECKS
# Only cells that match allow_empty may stay without a drawn layout.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"GDS {cell.name} stays empty, allowed")
        else:
            print(f"GDS error: {cell.name} has no drawn layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"GDS error: orphan cell {cell.name}")
        errors += 1

if errors:
    print(f"GDS {errors} errors, {out_file} not written")
    sys.exit(1)
result.write(out_file)
print(f"GDS wrote {out_file}, {result.cells()} cells")

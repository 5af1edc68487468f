# ============================================================================
# gds.py
# GDS of one level from its final DEF
# ============================================================================
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd tech=LYT
#         -rd lefs="LEF ..." -rd cells="GDS ..." -rd top=NAME

import pya

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"gds: no cell {top} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Every cell read from LEF is replaced by its layout from the GDS files. The
# SRAMs have no layout in the kit and stay empty cells of their own name.
from_lef = {cell.name for cell in layout.each_cell() if cell.cell_index() != design.cell_index()}
with_layout = set()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    with_layout.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

# Library cells that the design does not use are dropped
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {layout.cells()} cells")
for cell in design.each_child_cell():
    name = layout.cell(cell).name
    if name in from_lef and name not in with_layout and layout.cell(cell).is_empty():
        print(f"gds: {name} has no layout and stays an empty cell")

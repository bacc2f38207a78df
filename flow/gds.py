import os

import klayout.db as db

# PLACED AND ROUTED DESIGN
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_FLOW_LEFS"].split()]
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells read from LEF hold only pins and obstructions, so they are emptied and filled from the libraries' GDS.
libraries = [os.path.join(os.environ["PLATFORM_DIR"], "gds", "sky130_fd_sc_hd.gds"), *os.environ["SRAM_GDS"].split()]
library_cells = set()
for library in libraries:
    library_layout = db.Layout()
    library_layout.read(library)
    library_cells.update(cell.name for cell in library_layout.each_cell())
macros = set()
for lef in lefs[1:]:
    with open(lef) as source:
        macros.update(line.split()[1] for line in source if line.startswith("MACRO "))
masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()} & macros
missing = sorted(masters - library_cells)
if missing:
    raise SystemExit(f"gds: no layout for {', '.join(missing[:10])}")
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear_shapes()
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for library in libraries:
    layout.read(library, options)

layout.write(os.environ["GDS_OUT"])
print(f"gds: {os.environ['GDS_OUT']} with {layout.cells()} cells")

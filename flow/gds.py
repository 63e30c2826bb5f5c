# ---------------------------------------------------------------------------
# gds.py
# GDS of a routed level, merged with its cells
# ---------------------------------------------------------------------------

import sys

import pya

# Inputs come as klayout -rd variables
design = globals()["design"]
def_file = globals()["def_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
black_boxes = globals().get("black_boxes", "").split()
out_file = globals()["out_file"]

# ===========================================================================
# Layout from the DEF
# ===========================================================================

# The technology's own LEF paths count from the DEF's folder, so every LEF
# is named here with its full path instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
# Macros come in as empty cells, which the cell layouts below fill
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# ===========================================================================
# Cell layouts
# ===========================================================================

for path in gds_files:
    layout.read(path)

# Cells that the DEF names but no GDS holds are left as abstracts, except
# the listed black boxes, which have no layout of their own.
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != design and cell.name not in black_boxes:
        if any(True for _ in cell.each_parent_cell()):
            missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {' '.join(sorted(missing)[:10])}")

# ===========================================================================
# Output
# ===========================================================================

# Only the level and what it places, not every cell of the libraries
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}, {layout.cells()} cells")

# ------------------------------------------------------------------
# gds.py   merge of the final DEF with the cells' layouts
# ------------------------------------------------------------------

import sys

import pya

# ------------------------------------------------------------------
# Final DEF
# ------------------------------------------------------------------

# Cells are read as empty placeholders and filled from their own layouts
# below, so that no abstract shape of a LEF reaches the GDS.
kit = pya.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {layout_def}")

placeholders = {layout.cell(index).name for index in top.called_cells()}

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in placeholders:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)

empty = sorted(name for name in placeholders if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != design]:
    layout.delete_cell_rec(index)

# No time stamps, so that the same layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"gds: wrote {output} with {len(placeholders)} cells")

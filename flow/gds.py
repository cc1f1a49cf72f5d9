# ----------------------------------------------------------------------------
# gds.py : final DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------

import pya

def_file = def_path
gds_file = gds_path
lef_files = lef_list.split()
cell_gds = gds_list.split()

# LEF and DEF read by the kit's layer map; the SRAM macros keep their LEF
# pins and obstructions, since the kit has no drawn view of them
technology = pya.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the abstracts of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

# Only the design's own hierarchy is written
used = set(top.called_cells())
used.add(top.cell_index())
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(gds_file)
print("gds: %s with %d cells" % (gds_file, len(used)))

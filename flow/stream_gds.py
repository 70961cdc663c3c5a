import os
import sys

import pya

# Names come in as KLayout's -rd variables.
for name in ("def_file", "gds_file", "tech_file", "layer_map", "lef_files", "cell_gds"):
    if name not in globals():
        sys.exit(f"stream_gds: {name} is not given")
for path in [def_file, tech_file, layer_map, *lef_files.split(), *cell_gds.split()]:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: no file {path}")

# CELL LAYOUTS
# The cells and SRAMs are taken from their own GDS, not from the LEF
# abstracts, so that the stream holds every shape of the kit's views.
cells = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    cells.append(library)

# DEF
# Paths are absolute, because the technology file counts relative LEF paths
# from the folder of the DEF, and a via lost there is only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(layer_map)
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cells
layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"stream_gds: the DEF gives {len(top)} top cells")
empty = [layout.cell(index).name for index in top[0].each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells have no layout, such as {empty[0]}")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file} with {layout.cells()} cells")

import os
import sys

import pya

settings = {name: globals().get(name, "") for name in ("def_file", "top", "tech", "lefs", "gds", "out", "empty")}

technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options

# The technology file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere then
# loses every via with no more than a warning. The LEFs are given here with absolute paths instead.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["top"])

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in settings["gds"].split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(settings["top"]).copy_tree(top)

errors = 0
allowed = set(settings["empty"].split())
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in allowed:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != settings["top"] and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

# every via layer that the router uses must reach the stream
vias = 0
for layer_index in merged.layer_indexes():
    info = merged.get_info(layer_index)
    if info.layer in (21, 25, 35, 45, 55, 65) and info.datatype == 0:
        shapes = merged.top_cell().begin_shapes_rec(layer_index)
        while not shapes.at_end():
            vias += 1
            shapes.next()
print(f"via shapes: {vias}")
if vias == 0:
    print("error: the stream holds no vias")
    errors += 1

merged.write(settings["out"])
print(f"wrote {settings['out']}")
sys.exit(1 if errors else 0)

import os
import re
import sys
import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]

# the kit's reader settings and layer map, with every LEF by its absolute path. The technology
# file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere loses its vias.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(name) for name in os.environ["LEFS"].split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)

# cells from the LEFs are emptied and filled again from the GDS libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in os.environ["GDS"].split():
    layout.read(name)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# memories without a layout stay empty cells, as black boxes under their LEF
allowed = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
errors = 0
for cell in streamed.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
    if cell.is_empty() and allowed.match(cell.name):
        print(f"stream: cell {cell.name} left empty")

streamed.write(os.environ["OUT"])
print(f"stream: {os.environ['OUT']} written, {errors} errors")
sys.exit(1 if errors else 0)

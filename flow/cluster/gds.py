# Merge of the routed cluster's DEF with the GDS of its cells and macros
#
# Run by KLayout with -rd design (the DEF), out, lefs, gds, empty and tech.
# The LEF files are given with full paths, since the technology file would
# look for its own relative to the DEF's folder and drop the vias without an
# error.

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# LEF views out, layouts in
# Vias that the DEF reading made keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

allowed_empty = set(empty.split())
errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty():
        if cell.name in allowed_empty:
            print(f"empty cell {cell.name}: no layout exists for it")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)

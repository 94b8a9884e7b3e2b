"""Merge the tile's final DEF with the kit's cell layouts into one GDS."""

import argparse
import pathlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's layer map and DEF options. Its LEF paths count from the
# DEF's folder, so the LEFs are named here by their full paths instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [str(pathlib.Path(gds).resolve()) for gds in args.gds]

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)

# Every placed cell must have come with its layout
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    raise SystemExit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(args.out)
print(f"wrote {args.out}: top cell {top.name}, {layout.cells()} cells")

import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", default="^$", help="masters that have no layout, kept as empty cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ITS LEF VIEWS
# The technology's own LEF list is relative to where the flow ran, so the LEF files are given here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The first file that holds a cell gives its layout, so the kit's files go ahead of the blocks'.
sources = {}
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

black_box = re.compile(args.black_box)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    cell.clear()
    if black_box.search(cell.name):
        continue
    if cell.name not in sources:
        missing.append(cell.name)
        continue
    cell.copy_tree(sources[cell.name])
if missing:
    raise SystemExit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")

# PIN SHAPES
# Port shapes come from the DEF on the pin datatype alone. The deck reads drawn metal, so each is drawn as well.
pin_datatype = options.lefdef_config.pins_datatype
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(index))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False

# Without dates the file is the same for the same layout, so a rebuild leaves a signed-off GDS as it was.
save.gds2_write_timestamps = False
top.write(args.out, save)
print(f"wrote {args.out}: {top.name}, {layout.cells()} cells")

import re
import sys

import pya

# Variables come from klayout -rd: tech, def_file, lefs, gds_files,
# allow_empty and out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# cell libraries first, for their database unit
libraries = []
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
unit = min(library.dbu for library in libraries)

# The layer map is the platform's. LEF paths are given whole, because the
# technology file counts its own from the DEF's folder. Cells and macros are
# left as references, to be filled from their GDS.
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.dbu = unit
layout = pya.Layout()
layout.dbu = unit
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# The reader draws wires and vias itself and leaves each cell and macro as an
# empty ghost cell to be filled.
used = {}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        used[cell.name] = cell
filled = set()
for library in libraries:
    for cell in library.each_cell():
        target = used.get(cell.name)
        if target is None or cell.name in filled:
            continue
        target.clear()
        target.copy_tree(cell)
        filled.add(cell.name)

# Macros without a drawn layout stay empty, and only those the pattern names
# may do so.
may_be_empty = re.compile(allow_empty)
missing = []
for name, cell in sorted(used.items()):
    if name in filled:
        continue
    if may_be_empty.fullmatch(name):
        print(f"empty cell {name}")
    else:
        missing.append(name)
if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

for cell in used.values():
    cell.ghost_cell = False
top.write(out)
print(f"wrote {out}: {len(filled)} cells from GDS, top {top.name}")

# ==============================================================================
# stream.py
# GDS of the routed block, cells kept as instances
# ==============================================================================

# KLayout's -rd options arrive as globals.

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def setting(name):
    if name not in globals():
        fail(f"-rd {name} is not given")
    return globals()[name]


def_file = setting("def_file")
gds_file = setting("gds_file")


# ==============================================================================
# Views
# ==============================================================================

tech = pya.Technology()
tech.load(setting("tech_file"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given in full, so that the vias are found wherever the DEF is.
lefdef.lef_files = setting("lef_files").split()

libraries = []
for path in setting("cell_gds").split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries

# ==============================================================================
# Design
# ==============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gives no single top cell")

drawn = set()
for library in libraries:
    for cell in library.each_cell():
        drawn.add(cell.name)

# The SRAM has no layout. Its cell is emptied of the LEF geometry that the
# reader put in, so that it stands as a black box.
empty = re.compile(setting("empty_cells"))
emptied = []
missing = []
instances = 0
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or cell.name in drawn:
        continue
    if empty.fullmatch(cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
for instance in top.each_inst():
    instances += 1

if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")

# No time stamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {top.name}, {instances} instances, empty {' '.join(sorted(emptied)) or 'none'}, {gds_file}")

# GDS stream-out
import os
import re
import sys

import klayout.db as db

design = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
gds_files = os.environ["GDS_FILES"].split()
allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the DEF with the platform's layer mapping and every abstract
tech = db.Technology()
tech.load(os.environ["GDS_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Empty the abstracts of the LEF macros, keeping the vias, and read the
# cell layouts
macros = set()
for path in lefs:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
abstracts = 0
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        abstracts += 1
print(f"gds: {abstracts} abstracts emptied")
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the design's tree alone
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Fail on a cell without layout, other than the SRAM stubs
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, no GDS written")

result.write(out_file)
print(f"gds: wrote {out_file} with {result.cells()} cells")

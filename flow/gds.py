# ----------------------------------------------------------------------------
# gds.py : stream the final DEF to GDS with the cells' layouts
# ----------------------------------------------------------------------------

import fnmatch
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
box_patterns = black_boxes.split()

# ============================================================================
# Reader settings
# ============================================================================

# The platform's layer map and naming come from its technology file. The LEF
# paths are given whole, since those in the file count from the DEF's folder
# and a via that is not found would be lost without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

cell_layouts = []
cell_names = set()
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    cell_names.update(cell.name for cell in layout.each_cell())
config.macro_layouts = cell_layouts

# ============================================================================
# Design
# ============================================================================

design = pya.Layout()
design.dbu = technology.dbu
design.read(def_file, options)
top = design.top_cell()

# Every placed master must come from a cell layout, except the black boxes,
# whose outline and pins stay as the LEF gives them. Vias are no masters.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

missing = set()
for index in top.each_child_cell():
    name = design.cell(index).name
    if name not in masters or name in cell_names:
        continue
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in box_patterns):
        print(f"gds: {name} stays a black box")
        continue
    missing.add(name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)

design.write(out)
print(f"gds: wrote {out}, top {top.name}, {top.child_instances()} instances")

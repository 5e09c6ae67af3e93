# ==========================================================================
# gds.py
# Final DEF merged with the cell layouts into one GDS
# ==========================================================================
#
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd out_file=GDS -rd platform=DIR -rd top=NAME

import glob
import os
import re
import sys

import pya

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# The fakeram macros ship no layout in the platform. They stay empty cells
# of their LEF size and are read as black boxes, as sign-off does.
empty_allowed = re.compile(r"fakeram7_\w+$")

with open(def_file) as stream:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(fakeram7_\w+)", stream.read(), re.M))
macro_lefs = [os.path.join(platform, "lef", name + ".lef") for name in sorted(masters)]

# --------------------------------------------------------------------------
# Read the DEF with absolute LEF paths
# --------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder; a DEF read
# from anywhere else would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit("gds.py: no cell %s in %s" % (top, def_file))

# --------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# --------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print("gds.py: cell %s has no layout" % cell.name)
        errors += 1
    if cell.parent_cells() == 0:
        print("gds.py: cell %s is placed nowhere" % cell.name)
        errors += 1
if errors:
    sys.exit("gds.py: %d errors, nothing written" % errors)

instances = sum(1 for _ in merged_top.each_inst())
print("gds.py: %s with %d instances of %d cells" % (top, instances, merged.cells() - 1))
merged.write(out_file)

#!/usr/bin/env python3
#==============================================================================
# gds.py : stream the routed top with its macros to GDS
#==============================================================================

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
tech_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyt")
def_file, gds_file, top = sys.argv[1], sys.argv[2], sys.argv[3]
macro_gds = sys.argv[4:]
views = os.path.join(os.path.dirname(def_file), "views")

# The technology's LEF list counts from the DEF's folder, and a LEF that is
# not found costs the vias only a warning, so every LEF is named here.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(views, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    os.path.join(views, "cfg_lane.lef"),
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

#------------------------------------------------------------------------------
# Cell and macro layouts
#------------------------------------------------------------------------------

# Cells and macros read from LEF are emptied and filled from their GDS. A
# cell that a later file also holds is replaced by that file's copy, so the
# lane's own vias and cells stand as the lane streamed them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(os.path.join(kit, "gds", "sky130_fd_sc_hd.gds"), merge)
for path in macro_gds:
    layout.read(path, merge)
    print(f"gds: merged {path}")

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in output.each_cell()
         if cell.is_empty() and cell.name != top and not cell.name.startswith("VIA_")]
if empty:
    sys.exit("gds: cells without layout: " + ", ".join(sorted(empty)[:20]))

vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    sys.exit("gds: the DEF's vias are missing")

output.write(gds_file)
print(f"gds: wrote {gds_file}, {sum(1 for _ in output.each_cell())} cells, {vias} via cells")

# ============================================================================
# column_gds.py : stream the column DEF around the block's GDS
# ============================================================================
# Run as: klayout -zz -r flow/column_gds.py -rd def_file=D -rd gds_file=G
#         -rd lef_files="TECH BLOCK" -rd block_gds=B -rd block=NAME -rd lyt=T

import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Block layout in place of its abstract
# ----------------------------------------------------------------------------

library = pya.Layout()
library.read(block_gds)
if library.dbu != layout.dbu:
    print(f"column_gds: {block_gds} has a unit of {library.dbu} um, the column {layout.dbu} um")
    sys.exit(1)
source = library.cell(block)
target = layout.cell(block)
if source is None or target is None:
    print(f"column_gds: no cell {block} in {block_gds} or in the column")
    sys.exit(1)
target.clear()
target.copy_tree(source)

placements = [inst for inst in top.each_inst() if inst.cell_index == target.cell_index()]
if len(placements) != 4:
    print(f"column_gds: {len(placements)} placements of {block}, not 4")
    sys.exit(1)

# Nothing but the blocks and the column's own supply straps and pins
others = sorted({inst.cell.name for inst in top.each_inst()} - {block})
if others:
    print("column_gds: unexpected cells at the top: " + " ".join(others[:10]))
    sys.exit(1)

layout.write(gds_file)
origins = ", ".join(f"({inst.trans.disp.x * layout.dbu:g}, {inst.trans.disp.y * layout.dbu:g})"
                    for inst in sorted(placements, key=lambda inst: inst.trans.disp.y))
print(f"column_gds: wrote {gds_file} with {block} at {origins}")

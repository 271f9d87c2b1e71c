# ============================================================================
# gds.py : stream a routed DEF to GDS with the cell layouts
# ============================================================================
# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G
#         -rd lef_files="A B .." -rd cell_gds="X Y .." -rd lyt=T

import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF views, by name
replaced = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# Every standard cell must have found its layout; the memories have none
# in the kit and stay abstract
missing = []
for inst in top.each_inst():
    name = inst.cell.name
    if "_ASAP7_" in name and name not in replaced:
        missing.append(name)
if missing:
    print("gds: no layout for cells " + " ".join(sorted(set(missing))[:20]))
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(replaced)} cell layouts")

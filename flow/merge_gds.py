import re
import sys

import pya

# klayout -zz -r merge_gds.py -rd def_file=D -rd out_file=G -rd tech_file=LYT
#   -rd map_file=MAP -rd lef_files="A B" -rd gds_files="C D"
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_lef_pins = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: {top.name} from {def_file}")

# cell layouts in place of the LEF abstracts
# Only the macros of the LEF files that the design instantiates are taken
# from the libraries. The via cells of the DEF keep their own shapes.
macros = set()
for lef_file in lef_files.split():
    with open(lef_file) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
used = {cell.name for cell in layout.each_cell() if cell.name in macros}
found = set()
for gds_file in gds_files.split():
    library = pya.Layout()
    library.read(gds_file)
    for cell in library.each_cell():
        if cell.name in used and cell.name not in found:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)
missing = sorted(used - found)
if missing:
    print(f"merge_gds: no layout for {', '.join(missing)}")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
print(f"merge_gds: {len(found)} cells merged into {out_file}")

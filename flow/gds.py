import os
import re
import sys

import pya

# run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=OUT -rd top=TOP
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# the platform's technology and layer map; the LEFs are named by full path because the technology file
# counts its own from the DEF's folder, and a GDS streamed elsewhere would then lose its vias
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_names = ["asap7_tech_1x_201209", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram_256x128", "fakeram7_64x256"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lef_names]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell layouts come from the kit's GDS, so the abstracts read from LEF are emptied first
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(platform, "gds", name))

# the design's cell tree alone, with its cells kept as instances
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# the kit ships no layout of its SRAMs, which stay black boxes
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

merged.write(gds_file)
print(f"gds: wrote {gds_file}, {sum(1 for _ in merged.each_cell())} cells")
sys.exit(1 if errors else 0)

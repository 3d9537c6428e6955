import os
import re
import sys

import klayout.db as db

design = "saumur_xbar"
build = os.environ.get("BUILD", "build")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_path = os.path.join(build, "flow", "6_final.def")
gds_path = os.path.join(build, "flow", "6_final.gds")
if len(sys.argv) == 3:
    def_path, gds_path = sys.argv[1:]

# views
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram7_64x256.lef"),
]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds")]
empty_allowed = re.compile(r"fakeram7_\w+$")

# reader set up from the platform's layer map
# The LEF files are named in full, because the map's own LEF paths count from the folder of the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in cell_gds]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_path} has no cell {design}")

# only the top and what it places
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# cells without a layout
missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.bbox().empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

result.write(gds_path)
print(f"gds: {gds_path}, {sum(1 for _ in result.each_cell())} cells, dbu {result.dbu} um")

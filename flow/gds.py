import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_in = os.environ["DEF_IN"]
gds_out = os.environ["GDS_OUT"]
top = os.environ.get("TOP", "dfe")

lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
)]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# the SRAM ships as an abstract only, so its cell stays empty and is judged as a black box
abstract_only = {"fakeram7_128x64"}

# the platform's technology gives the LEF/DEF layer map and the reader settings
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# Paths in the technology file count from the DEF's folder, and a LEF that is not found
# costs the vias with a warning alone, so every file is named by its full path here.
for path in lef_files + cell_gds + [def_in]:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")
lefdef.lef_files = lef_files
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_in, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"gds: top cells {tops}, expected {top}")

# every placed cell must have drawn layout of its own
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.name != top and cell.name not in abstract_only and cell.bbox().empty()
)
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, first {empty[0]}")

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA") or "_VIA" in cell.name)
layout.write(gds_out)
print(f"gds: {gds_out} from {def_in}, {layout.cells()} cells, {vias} via cells")

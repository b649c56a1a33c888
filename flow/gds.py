import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM"]
build = os.environ["BUILD"]
top = os.environ["LEVEL"]
# the reader takes relative paths from the DEF's folder
macro_lefs = [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]
macro_gds = [os.path.abspath(path) for path in os.environ.get("MACRO_GDS", "").split()]

# the platform's layer map and reader options; its LEF paths count from the DEF's folder, so the LEFs are
# given here by full path, or the signal vias would be lost with only a warning
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + macro_lefs
lefdef.read_lef_with_def = False

# cells take their drawn layout from the kit's GDS, never the LEF abstract
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")
] + macro_gds
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)

# every instance must have found its drawn cell; the kit draws no SRAM, so its fake memories stay empty
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.name != top and cell.is_empty() and not cell.name.startswith(("VIA", "fake"))
)
if empty:
    sys.exit(f"gds: {len(empty)} cells without a drawn layout, first {empty[:5]}")
if layout.cell(top) is None:
    sys.exit(f"gds: no top cell {top} in {build}/final.def")

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(os.path.join(build, "final.gds"), writer)
print(f"gds: {top}, {layout.cells()} cells, written to {build}/final.gds")

"""Streams the final DEF to GDS, with the kit's layouts of the cells and SRAM macros."""

import os
import re
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2"))
sram = os.environ.get("SRAM_DIR", os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
results = os.environ.get("RESULTS_DIR", os.path.join("build", "shr"))
design_def = os.environ.get("DEF_FILE", os.path.join(results, "final.def"))
output = os.environ.get("GDS_FILE", os.path.join(results, "final.gds"))
if not os.path.isfile(design_def):
    sys.exit(f"gds: missing input {design_def}")

# Macros as placed in the DEF, with the kit's views unless named
with open(design_def) as text:
    masters = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text.read(), re.MULTILINE)))
macro_lefs = os.environ.get("MACRO_LEFS", " ".join(os.path.join(sram, "lef", f"{name}.lef") for name in masters)).split()
macro_gds = os.environ.get("MACRO_GDS", " ".join(os.path.join(sram, "gds", f"{name}.gds") for name in masters)).split()

# LEF files are named by absolute path. A technology file's relative LEF paths count from the DEF's folder,
# and a DEF read from elsewhere would lose its vias with only a warning.
lef_files = [
    os.environ.get("TECH_LEF", os.path.join(platform, "lef", "sg13g2_tech.lef")),
    os.environ.get("SC_LEF", os.path.join(platform, "lef", "sg13g2_stdcell.lef")),
] + macro_lefs
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + macro_gds
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing input {path}")
print(f"gds: macros {', '.join(masters)}")

# SRAM layouts hold placeholder cells of the bit kit, which are empty on purpose
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")

# DEF with the cells' own layouts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.macro_layout_files = gds_files
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.dbu = 0.001
layout.read(design_def, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# Every placed cell needs its layout
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if not allowed_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells without a layout, such as {', '.join(sorted(missing)[:5])}")

# Routing must come through with its vias, which the DEF places as via cells
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
print(f"gds: {vias} vias in {top.name}")
if vias == 0:
    sys.exit("gds: no vias in the top cell; the LEF files were not read")

# Pin shapes (datatype 2) also need their drawn metal (datatype 0), or KLayout's DRC misses them
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for name, number in metal_layers.items():
    drawn = top.shapes(layout.layer(number, 0))
    uncovered = db.Region(top.shapes(layout.layer(number, 2))) - db.Region(drawn)
    if not uncovered.is_empty():
        drawn.insert(uncovered)
        print(f"gds: {name} {uncovered.count()} pin shapes copied to drawn metal")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(output, save)
print(f"gds: wrote {output}")

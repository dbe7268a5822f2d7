# GDS merge

import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)

# Load the kit's technology and name every LEF by its full path
# The technology's own LEF list counts from the DEF's folder, and a LEF that
# is not found there only costs the vias with a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram_master + ".lef"),
]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config = lefdef

# Read the routed layout
print(f"merge_gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Replace each cell's LEF view by its drawn layout
cell_gds = [
    os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram_master + ".gds"),
]
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)
    print(f"merge_gds: {path} read")

# Stop if a placed cell has no drawn layout
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA"))
if missing:
    print("merge_gds: no layout for " + ", ".join(missing))
    sys.exit(1)

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {len(placed)} kinds of cell")

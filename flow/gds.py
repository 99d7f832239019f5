# -----------------------------------------------------------------------------
# gds.py : final GDS from the DEF and the kit's cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import pya

# def_file, gds_file, lef_files and cell_gds come from klayout -rd.
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

# =============================================================================
# Reading
# =============================================================================

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, because the technology's own count from the
# folder of the DEF and a miss costs the vias with only a warning.
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layout_files = cell_gds.split()
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# =============================================================================
# Checks
# =============================================================================

# Every cell below the top must have come from a cell layout.
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print("FAIL: cells without a layout: " + ", ".join(empty[:10]))
    sys.exit(1)

vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
print("top %s, %d placed masters, %d via cells" % (top.name, len(placed), len(vias)))
if not vias:
    print("FAIL: no via cells, so the LEF vias were not read")
    sys.exit(1)

# =============================================================================
# Pins
# =============================================================================

# Pin shapes stand on datatype 16 alone, which the DRC deck does not take for
# metal, so they are copied onto the drawing datatype.
pin_layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
copied = 0
for name, number in pin_layers.items():
    source = layout.find_layer(pya.LayerInfo(number, 16))
    if source is None:
        continue
    target = layout.layer(pya.LayerInfo(number, 20))
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print("pin shapes copied to drawing: %d" % copied)

layout.write(gds_file)
print("wrote %s" % gds_file)

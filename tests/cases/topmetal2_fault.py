"""Bad input for the TopMetal2 check: the GDS in VCB_GDS with one 10 um square
on TopMetal2, in the top cell or (VCB_FAULT=sram) in one SRAM cell, written to
VCB_OUTPUT."""

import os
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
source = None
for entry in ElementTree.parse(layer_map).getroot().iter("properties"):
    if (entry.findtext("name") or "").strip() == "TopMetal2.drawing":
        source = entry.findtext("source").strip().split("@")[0]
if source is None:
    raise SystemExit(f"no TopMetal2.drawing in {layer_map}")
layer, datatype = (int(part) for part in source.split("/"))

layout = kdb.Layout()
layout.read(os.environ["VCB_GDS"])
if os.environ.get("VCB_FAULT", "top") == "sram":
    cell = next(cell for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_1P_512x64"))
else:
    cell = layout.top_cells()[0]
box = cell.bbox()
side = int(10.0 / layout.dbu)
centre = box.center()
cell.shapes(layout.layer(layer, datatype)).insert(
    kdb.Box(centre.x - side // 2, centre.y - side // 2, centre.x + side // 2, centre.y + side // 2))
layout.write(os.environ["VCB_OUTPUT"])
print(f"topmetal2_fault: one square on {layer}/{datatype} in {cell.name}")

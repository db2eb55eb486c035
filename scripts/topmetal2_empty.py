"""No shape on TopMetal2 anywhere in the GDS in VCB_GDS, SRAM cells included."""

import os
import signal
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

LAYER_NAME = "TopMetal2"


def fail(message):
    print(f"FAIL  {message}")
    print("topmetal2_empty FAIL")
    sys.exit(1)


def on_timeout(signum, frame):
    fail(f"no result within {timeout} s")


# Inputs

timeout = int(os.environ.get("VCB_TIMEOUT", "900"))
signal.signal(signal.SIGALRM, on_timeout)
signal.alarm(timeout)

gds = os.environ.get("VCB_GDS", "")
if not gds or not os.path.isfile(gds):
    fail(f"GDS not readable (VCB_GDS='{gds}')")
pdk_root = os.environ.get("PDK_ROOT", "")
layer_map = os.environ.get("VCB_LAYER_MAP",
                           os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
if not os.path.isfile(layer_map):
    fail(f"kit layer map not readable ({layer_map})")

# Layer numbers from the kit
#
# The layer properties file names every purpose of a layer as NAME.PURPOSE
# with its GDS source as LAYER/DATATYPE, and may add @VIEW.

purposes = {}
for entry in ElementTree.parse(layer_map).getroot().iter("properties"):
    name = (entry.findtext("name") or "").strip()
    source = (entry.findtext("source") or "").strip().split("@")[0]
    if not name.startswith(LAYER_NAME + "."):
        continue
    try:
        layer, datatype = (int(part) for part in source.split("/"))
    except ValueError:
        fail(f"layer map entry {name} has an unreadable source '{source}'")
    purposes[(layer, datatype)] = name
if not purposes:
    fail(f"no {LAYER_NAME} entry in {layer_map}")
layer_numbers = sorted({layer for layer, _ in purposes})

print(f"TopMetal2 in {gds}\n")
print(f"  Layer map {layer_map}")
print("  " + ", ".join(f"{name} {layer}/{datatype}" for (layer, datatype), name in sorted(purposes.items())))
print(f"  Every datatype of layer {', '.join(map(str, layer_numbers))} is searched, listed or not.\n")

# Shapes through the hierarchy

layout = kdb.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {len(tops)}")
top = tops[0]

found = 0
searched = 0
by_cell = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in layer_numbers:
        continue
    searched += 1
    purpose = purposes.get((info.layer, info.datatype), f"{LAYER_NAME} {info.layer}/{info.datatype}")
    flat = 0
    shapes = top.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        key = (shapes.cell().name, purpose)
        by_cell[key] = by_cell.get(key, 0) + 1
        flat += 1
        shapes.next()
    print(f"  {purpose:24s} {info.layer}/{info.datatype}: {flat} shapes")
    found += flat

if not searched:
    print(f"  no datatype of layer {', '.join(map(str, layer_numbers))} in the GDS")
if by_cell:
    print(f"\n  {'cell':40s} {'purpose':24s} {'shapes':>8s}")
    for (cell, purpose), count in sorted(by_cell.items()):
        print(f"  {cell:40s} {purpose:24s} {count:8d}")
    print("  (shapes counted once for every placement of the cell)")
print(f"  {len(layout.layer_indexes())} layers and {layout.cells()} cells read\n")

if found:
    fail(f"{found} shapes on TopMetal2 (limit 0)")
print("ok    no shape on TopMetal2 (limit 0)")
print("topmetal2_empty PASS")

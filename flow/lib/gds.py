# ===========================================================================
# gds.py  routed DEF and kit layouts merged into one GDS
# ===========================================================================

import os
import re
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"gds.py: {name} is not set")
    return value


# Kit paths from the technology set-up's kit.tcl
kit = {}
with open(setting("GDS_KIT")) as source:
    for line in source:
        match = re.match(r"set tech\((\w+)\)\s+(\S+)", line)
        if match:
            kit[match.group(1)] = match.group(2)

# The DEF reader takes relative paths from the DEF's folder.
design = setting("GDS_DESIGN")
def_path = os.path.abspath(setting("GDS_DEF"))
out_path = os.path.abspath(setting("GDS_OUT"))
lef_files = [os.path.abspath(kit[key]) for key in ("tech_lef", "cell_lef", "sram_lef_run")]
layout_files = [os.path.abspath(kit[key]) for key in ("cell_gds", "sram_gds")]
kit_map = kit["klayout_map"]

# ---------------------------------------------------------------------------
# Layer map
# ---------------------------------------------------------------------------

# The kit's map has no purpose for metal fill, which the kit draws on its
# own layers with datatype 28.
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
map_path = os.path.splitext(out_path)[0] + ".map"
with open(kit_map) as source, open(map_path, "w") as target:
    target.write(source.read())
    target.write("\n")
    for name, number in fill_layers.items():
        target.write(f"{name} FILL {number} 28\n")

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = map_path
config.produce_fills = True
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds.py: no cell {design} in {def_path}")

# The reader puts metal fill into a cell of its own, and the decks want it
# in the design's top cell.
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        instance.flatten()

# Cells keep their names and lose the LEF shapes, which the kit's layouts
# replace. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in layout_files:
    layout.read(path)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The top's pins are drawn on datatype 16 only; a copy on 20 lets a wire of
# the level above end on them.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.cell_index() != result_top.cell_index() and cell.is_empty()
               and not cell.name.startswith("VIA_"))
if empty:
    sys.exit(f"gds.py: {len(empty)} cells without a layout, such as {empty[:5]}")

result.write(out_path)
print(f"gds.py: wrote {out_path}: {sum(1 for _ in result.each_cell())} cells, {copied} pin shapes copied to datatype 20")

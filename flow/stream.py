# ============================================================================
# stream.py: GDS of a routed level with its cells' layouts merged
# ============================================================================

import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design_def = os.environ["DEF"]
output = os.environ["GDS"]
lefs = os.environ["LEFS"].split()
layouts = os.environ["LAYOUTS"].split()
allowed_empty = os.environ.get("ALLOW_EMPTY", "").split()

for path in [design_def] + lefs + layouts:
    if not os.path.exists(path):
        sys.exit(f"stream: missing {path}")

# Layer map of the platform
# The DEF's layers are named; the map of the platform's KLayout technology
# gives each name its GDS layer and datatype.
technology = xml.parse(f"{platform}/KLayout/asap7.lyt").getroot()
layer_map = technology.find("reader-options/lefdef/layer-map").text
entries = re.findall(r"'([^']+)'", layer_map)
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.layer_map = db.LayerMap.from_string("\n".join(entries))
config.dbu = float(technology.find("dbu").text)
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = True
config.via_geometry_datatype = 0
config.produce_routing = True
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_datatype = 0
config.produce_net_names = False
config.produce_inst_names = False

# Design
layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()
macros = set()
blocks = {}
for path in lefs:
    text = open(path).read()
    macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text, re.M))
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"CLASS\s+BLOCK.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.S)
        if size:
            blocks[name] = (float(size.group(1)), float(size.group(2)))
masters = {layout.cell(index).name for index in top.called_cells()} & macros

# Block placements
# The reader offsets a turned or mirrored block by nothing, so every block
# instance is placed again from its DEF location, the lower left corner of
# its turned outline.
ORIENTS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
text = open(design_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
pattern = r"^\s*-\s+\S+\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
placements = {}
for master, x, y, orient in re.findall(pattern, section, re.M):
    if master in blocks:
        placements.setdefault(master, []).append((float(x) / units, float(y) / units, orient))
for master, places in placements.items():
    cell = layout.cell(master)
    for instance in [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]:
        instance.delete()
    width, height = blocks[master]
    for x, y, orient in places:
        turn = db.DTrans(ORIENTS[orient], db.DVector(0, 0))
        outline = turn * db.DBox(0, 0, width, height)
        place = db.DTrans(ORIENTS[orient], db.DVector(x - outline.left, y - outline.bottom))
        top.insert(db.DCellInstArray(cell.cell_index(), place))

# Cell layouts
# Each named cell takes the streamed layout in place of its LEF view; the
# partitions' own GDS brings their cells along.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in layouts:
    layout.read(path, merge)

# One layer for each layer and datatype
seen = {}
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key in seen:
        layout.move_layer(index, seen[key])
        layout.delete_layer(index)
    else:
        seen[key] = index

# Masters without a layout
# A cell that the layouts did not bring keeps nothing but its LEF pins. Only
# the names allowed empty may stay so; they are cleared.
streamed = set()
for path in layouts:
    source = db.Layout()
    source.read(path)
    streamed.update(cell.name for cell in source.each_cell())
missing = []
for name in sorted(masters):
    if name in streamed:
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty):
        cell = layout.cell(name)
        cell.clear_shapes()
        cell.clear_insts()
        print(f"stream: {name} has no layout and stays empty")
    else:
        missing.append(name)
if missing:
    sys.exit(f"stream: no layout for {', '.join(missing)}")

# Only the design's tree is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# The library and every structure carry no date, so that a layout streamed
# again gives the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"stream: {output}, top {top.name}, {len(masters)} masters, {len(list(layout.layer_indexes()))} layers")

# GDS merge of ofdm_ilv

import re
import sys

import pya

tech_file = tech
def_file = globals()["def"]
gds_files = gds.split()
out_file = out

# Read the DEF through the technology's LEF files and layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
if not config.map_file or len(list(config.lef_files)) == 0:
    sys.exit(f"gds: {tech_file} names no layer map or no LEF files")
with open(def_file) as handle:
    text = handle.read()
if re.search(r"^FILLS [1-9]", text, re.M):
    print("gds: the DEF holds metal fill, which the kit's layer map does not take")
    sys.exit(1)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {len(list(config.lef_files))} LEF files")

# Put the cells' own layouts in place of their abstracts
# The DEF's vias are cells of the layout too, and keep the shapes that the reader gave them.
wanted = {name: layout.cell(name) for name in masters}
if None in wanted.values():
    print("gds: the layout lacks cells that the DEF places")
    sys.exit(1)
found = set()
for gds_file in gds_files:
    library = pya.Layout()
    library.read(gds_file)
    for name, cell in wanted.items():
        if name in found or not library.has_cell(name):
            continue
        cell.clear()
        cell.copy_tree(library.cell(name))
        found.add(name)
    print(f"gds: {len(found)} of {len(wanted)} cells after {gds_file}")
missing = sorted(set(wanted) - found)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Copy the block's pin shapes to the drawing layers
# The pins are on datatype 16 only, so a wire of the level above could stop short of them otherwise.
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds: copied {copied} pin shapes to datatype 20")

layout.write(out_file)
print(f"gds: wrote {out_file}")

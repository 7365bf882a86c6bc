# Base layer check of a metal-only change

import sys

import pya

# Layers through li1, as GDS layer and datatype
# Wells, diffusion, implants, poly, local contacts and li1 are the masks that a metal-only change keeps. The mcon
# layer above li1 belongs to the metal stack.
BASE_LAYERS = {
    "dnwell": (64, 18), "nwell": (64, 20), "pwell": (64, 44), "diff": (65, 20), "tap": (65, 44),
    "poly": (66, 20), "licon1": (66, 44), "npc": (95, 20), "nsdm": (93, 44), "psdm": (94, 20),
    "hvtp": (78, 44), "lvtn": (125, 44), "hvi": (75, 20), "li1": (67, 20), "li1_pin": (67, 16),
}

base_file = base
changed_file = changed
damage_layer = globals().get("damage", "")

# Read both layouts
layouts = {}
for role, path in (("base", base_file), ("changed", changed_file)):
    layout = pya.Layout()
    layout.read(path)
    layouts[role] = layout
    print(f"base layers: read {role} {path}, top cell {layout.top_cell().name}")

# Damage the changed layout on request
# A box of 1 um is added on the named layer at the centre of the die, so that the check can be seen to fail.
if damage_layer:
    number, datatype = (int(part) for part in damage_layer.split("/"))
    layout = layouts["changed"]
    box = layout.top_cell().bbox().center()
    unit = int(1 / layout.dbu)
    layout.top_cell().shapes(layout.layer(number, datatype)).insert(pya.Box(box.x, box.y, box.x + unit, box.y + unit))
    print(f"base layers: added a 1 um box on {damage_layer} of the changed layout")

# Compare each layer
failures = 0
for name, (number, datatype) in BASE_LAYERS.items():
    regions = []
    for role in ("base", "changed"):
        layout = layouts[role]
        index = layout.find_layer(number, datatype)
        if index is None:
            regions.append(pya.Region())
            continue
        regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index)))
    if regions[0].is_empty() and regions[1].is_empty() and name not in ("nwell", "diff", "poly", "li1"):
        print(f"base layers: {name} {number}/{datatype} is empty in both")
        continue
    if regions[0].is_empty() or regions[1].is_empty():
        print(f"FAIL {name} {number}/{datatype} is missing from one layout")
        failures += 1
        continue
    difference = regions[0] ^ regions[1]
    count = difference.count()
    print(f"{'pass' if count == 0 else 'FAIL'} {name} {number}/{datatype}: {count} shapes differ")
    if count:
        failures += 1
        for polygon in list(difference.each())[:3]:
            print(f"    at {polygon.bbox().to_dtype(layouts['base'].dbu)}")

print(f"base layers: {len(BASE_LAYERS)} layers, {failures} failed")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
# Layers above M7 in a GDS

import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("usage: gds_layers.py LAYOUT TECHNOLOGY.lyt")
    sys.exit(2)
layout_path, technology_path = sys.argv[1:]

# read the layer numbers of the cut and metal layers above M7 from the technology's layer map
forbidden_names = {"V7", "M8", "V8", "M9", "V9", "Pad"}
with open(technology_path) as technology:
    text = technology.read()
forbidden = {}
for name, layer in re.findall(r"'([A-Za-z0-9]+) : (\d+)/\d+'", text):
    if name in forbidden_names:
        forbidden[int(layer)] = name
for name, layer in re.findall(r"<symbols>([A-Za-z0-9]+)='(\d+)/\d+'</symbols>", text):
    if name in forbidden_names:
        forbidden[int(layer)] = name
missing = {"V7", "M8", "M9"} - set(forbidden.values())
if missing:
    print(f"the layer map in {technology_path} has no {', '.join(sorted(missing))}")
    sys.exit(1)
print(f"layers above M7: {', '.join(f'{name} {layer}' for layer, name in sorted(forbidden.items()))}")

# read the layout
layout = db.Layout()
try:
    layout.read(layout_path)
except RuntimeError as error:
    print(f"can't read {layout_path}: {error}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"{layout_path} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]

# count the shapes on each forbidden layer, through the whole hierarchy
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in forbidden:
        continue
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    if shapes:
        found.append(f"{shapes} shapes on {forbidden[info.layer]} ({info.layer}/{info.datatype})")
        print(f"{top.name}: {found[-1]}")

if found:
    print(f"{', '.join(found)} in {top.name}")
    sys.exit(1)
print(f"no shape above M7 in {top.name}, {len(layout.layer_indexes())} layers read")

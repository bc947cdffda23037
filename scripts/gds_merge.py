# GDS merge of a final layout

import re
import sys

import pya


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


def words(value):
    return [item for item in value.split(",") if item]


# Read the DEF with the kit's layer map, and the cells from their layouts
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = words(lefs)
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = words(layouts)
lefdef.macro_resolution_mode = 0
lefdef.paths_relative_to_cwd = True
allowed_empty = re.compile(globals().get("empty", "") or "^$")

layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gave no top cell")

# Every placed cell must have a layout, or be allowed to stand empty
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
empty = []
for name in sorted(counts):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if not allowed_empty.search(name):
            empty.append(name)
        else:
            print(f"gds: {name} stands without a layout ({counts[name]} instances)")
if empty:
    fail(f"cells without a layout: {', '.join(empty[:10])}")
print(f"gds: {len(counts)} cell kinds, {sum(counts.values())} instances in {top.name}")

# Copy the top cell's pin shapes onto the drawn metal, so that the level
# above reaches the whole pin and not only the part under a wire
copied = 0
if globals().get("block_pins", "0") == "1":
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes copied to their drawn layers")

layout.write(out)
print(f"gds: wrote {out}")

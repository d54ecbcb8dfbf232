# GDS of a level: its DEF with the kit's cell layouts merged in

import re
import sys

import pya

# The LEF files are named in full here, because the technology file's own
# path counts from the DEF's folder, and a GDS streamed without them loses
# its vias with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# A hardened partition comes in as an empty foreign cell, and the reader
# places a flipped copy about its DEF corner as if it had no size, or with
# its size, depending on how the LEF was found. Each copy is therefore
# checked against the DEF's placement, where its abstract's lower left
# corner must lie, and moved by the abstract's size where it does not.
sizes = {}
for lef in lef_files.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
blocks = globals().get("blocks", "").split()
def_text = open(def_file).read()
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
corners = set()
for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text):
    if master in blocks:
        corners.add((master, round(int(x) / def_units / layout.dbu), round(int(y) / def_units / layout.dbu)))
for instance in top.each_inst():
    name = instance.cell.name
    if name not in blocks:
        continue
    if name not in sizes:
        raise SystemExit(f"gds: no abstract size for the block {name}")
    width = round(sizes[name][0] / layout.dbu)
    height = round(sizes[name][1] / layout.dbu)
    trans = instance.trans

    def lower_left(placement):
        box = placement * pya.Box(0, 0, width, height)
        return (name, box.left, box.bottom)

    if lower_left(trans) in corners:
        continue
    shift = {
        pya.Trans.R0.rot: (0, 0),
        pya.Trans.M90.rot: (width, 0),
        pya.Trans.R180.rot: (width, height),
        pya.Trans.M0.rot: (0, height),
    }
    if trans.rot not in shift:
        raise SystemExit(f"gds: {name} in an orientation that blocks never take: {trans}")
    dx, dy = shift[trans.rot]
    moved = pya.Trans(dx, dy) * trans
    if lower_left(moved) not in corners:
        raise SystemExit(f"gds: a {name} at {trans} matches no placement of the DEF")
    instance.trans = moved

# Cells from the LEF are emptied and take their drawn layout from the GDS.
# The first file that holds a cell fills it, because a partition's GDS
# carries its own copies of the kit's cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in cell_gds.split():
    layout.read(gds, reading)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if not cell.is_empty():
        continue
    if allowed and allowed.match(cell.name):
        print(f"gds: {cell.name} has no layout and stays a black box")
    else:
        print(f"gds: error: {cell.name} has no layout")
        errors += 1
for cell in merged.top_cells():
    if cell.name != design:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"gds: wrote {out_file}")

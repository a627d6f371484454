# nlm_top GDS merge

import pya

# Variables given with -rd: def, out, tech, lefs, gds
def_path = globals()["def"]
lef_paths = lefs.split()
gds_paths = gds.split()

# Read the routed DEF with the kit's layer map and every LEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: read {def_path}, top cell {top.name}")

# Find which cells each GDS holds
names_in_gds = {}
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        names_in_gds.setdefault(cell.name, path)
print(f"gds: {len(names_in_gds)} cells in {len(gds_paths)} GDS files")

# Empty the LEF views of the cells that have a layout, then read the layouts into them
replaced = 0
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in names_in_gds:
        cell.clear()
        replaced += 1
for path in gds_paths:
    layout.read(path)
print(f"gds: {replaced} cells replaced by their layouts")

# Put each flipped tile back on its DEF place
# The DEF reader places a block from its LEF view before the GDS fills it,
# and puts a mirrored tile's origin at the DEF point, so that the tile would
# hang below its place. Shift every tile instance until its lower-left corner
# is that point again.
tile_names = {name for name, path in names_in_gds.items() if "nlm_tile" in path and name == "nlm_tile"}
moved = 0
for instance in list(top.each_inst()):
    if instance.cell.name not in tile_names:
        continue
    box = instance.bbox()
    shift = pya.Vector(instance.trans.disp.x - box.left, instance.trans.disp.y - box.bottom)
    if shift.x or shift.y:
        instance.transform(pya.Trans(shift))
        moved += 1
print(f"gds: {moved} mirrored tiles shifted onto their places")

# Name the cells that are still empty, such as a tile whose GDS is not built yet
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in names_in_gds]
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

# Write the design's hierarchy alone, without the library cells that it does not use
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(out, save_options)
print(f"gds: {out} written")

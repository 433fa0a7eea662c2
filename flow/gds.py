import sys

import pya

# Arguments come as -rd name=value: def_file, gds_file, top, map_file, lef_files and cell_gds
# (lists separated by spaces).
lef_files = lef_files.split()
cell_gds = cell_gds.split()


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# DESIGN FROM DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# CELL LAYOUTS
# Every cell that the DEF places takes its drawn layout from the kit's GDS, which replaces the
# abstract that the LEF gave it.
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
vias = {name for name in placed if name.startswith("VIA_")}
missing = set(placed) - vias
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for name in sorted(missing):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        missing.discard(name)
if missing:
    fail("no drawn layout for " + " ".join(sorted(missing)))

# Without timestamps a rebuild from the same DEF gives the same bytes, so that the sign-off
# record of a level, which names its GDS by checksum, still holds after a rebuild.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {len(placed) - len(vias)} cells merged into {gds_file}")

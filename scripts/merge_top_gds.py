# ============================================================================
# merge_top_gds.py
# Streams the top's DEF with cell, tile and macro layouts
# ============================================================================

import sys

import pya

# Values come from klayout -rd: def_file, out, top, tech, lefs, gds, empty.
# Cells whose names start with one of the prefixes in empty have no layout
# in the kit and stay empty, as black boxes.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# Check the result
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"merge_top_gds: top cells {tops}, expected only {top}")
    sys.exit(1)

allowed = tuple(empty.split())
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name != top and not cell.name.startswith(allowed)]
if missing:
    print(f"merge_top_gds: {len(missing)} cells without layout, first {missing[:5]}")
    sys.exit(1)

layout.write(out)
print(f"merge_top_gds: {out} with {layout.cells()} cells")

# ============================================================================
# merge_gds.py
# Streams a routed DEF with the kit's cell layouts
# ============================================================================

import sys

import pya

# Values come from klayout -rd: def_file, out, top, tech, lefs, gds.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()

# The cells take their layout from the kit's GDS, not from their LEF.
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# Check the result
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"merge_gds: top cells {tops}, expected only {top}")
    sys.exit(1)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top]
if empty:
    print(f"merge_gds: {len(empty)} cells without layout, first {empty[:5]}")
    sys.exit(1)

layout.write(out)
print(f"merge_gds: {out} with {layout.cells()} cells")

# =============================================================================
# gds.py  --  GDS of a routed level from its DEF and the cell layouts
# =============================================================================
# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G
#         -rd tech_tcl=T [-rd block_lef=L -rd block_gds=B] -rd allow_empty=RE

import re
import sys

import pya


def tcl_settings(path):
    """Scalars and brace lists of the generated technology set-up."""
    with open(path) as stream:
        text = stream.read()
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+\{(.*?)\}\s*$", text, re.M | re.S):
        values[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^set\s+(\w+)\s+([^{\s]\S*)\s*$", text, re.M):
        values[match.group(1)] = match.group(2)
    return values


settings = tcl_settings(tech_tcl)
lefs = [settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"]
layouts = list(settings["cell_gds"])
block = globals().get("block_gds")
if block:
    lefs.append(block_lef)

# -----------------------------------------------------------------------------
# Layers and readers from the kit's technology file
# -----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(settings["layer_map"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Cells take their drawn layout from the GDS files alone, never from their
# LEF abstracts, so a cell that no GDS holds stays empty.
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A hardened block's GDS replaces its empty cell. Its kit cells replace
# their namesakes, which hold the same layout.
if block:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(block, block_options)

# -----------------------------------------------------------------------------
# Empty cells
# -----------------------------------------------------------------------------
# Only the cells matched by allow_empty may lack a drawn layout: the kit's
# memories ship as abstracts alone.
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"GDS {cell.name} stays empty")
        else:
            missing.append(cell.name)
if missing:
    print("GDS cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# No time stamps, so that the same DEF gives the same file.
options = pya.SaveLayoutOptions()
options.set_format_from_filename(gds_file)
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"GDS wrote {gds_file}: {len(top.called_cells())} cells under {top.name}")

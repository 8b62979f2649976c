# ----------------------------------------------------------------------
# gds.py : stream the routed DEF and the cell layouts to GDS
# ----------------------------------------------------------------------

import os
import re
import sys

import pya

design = "pcs_rx"
results = os.path.abspath(results)  # noqa: F821, set by klayout -rd
platform = os.path.abspath(platform)  # noqa: F821, set by klayout -rd

# ======================================================================
# Technology
# ======================================================================

# The platform's .lyt names its LEF relative to the DEF's folder, so a
# DEF streamed from elsewhere loses every via. The LEF files are given
# here by absolute path instead. Pins are set to the datatype 251 of the
# platform's layer map, since the loaded options read 2.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)]
lefdef.read_lef_with_def = False
lefdef.pins_datatype = 251
print(f"pins datatype {lefdef.pins_datatype}, routing datatype {lefdef.routing_datatype}")

# ======================================================================
# Layout
# ======================================================================

layout = pya.Layout()
layout.read(os.path.join(results, "final.def"), options)
top_index = layout.cell(design).cell_index()

# Cell views from the LEF are emptied and filled from the kit's GDS.
# KLayout names the LEF vias VIA_*, and those stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{name}_220121a.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit ships no layout of the register file, so its cell stays empty
errors = 0
allow_empty = re.compile(r"fake.*")
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} allowed, the kit has no layout of it")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
for cell in stream.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"{errors} errors, no GDS written")
stream.write(os.path.join(results, "final.gds"))
print(f"wrote {os.path.join(results, 'final.gds')}")

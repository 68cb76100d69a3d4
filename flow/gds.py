# GDS stream
# Run: klayout -zz -rd def_file=DEF -rd gds_file=GDS -r flow/gds.py
import glob
import os
import sys

import pya

top = "irb_top"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]
macros = ["fakeram_256x128", "fakeram_256x64"]
# The macros are black boxes with no layout in the platform
empty_allowed = tuple(macros)

# Name the LEFs by absolute path, because the technology file's relative paths count from the DEF's folder
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{v}_1x_220121a.lef") for v in flavours]
lefs += [os.path.join(platform, "lef", f"{m}.lef") for m in macros]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{v}_220121a.gds") for v in flavours]
for path in lefs + cell_gds:
    if not os.path.exists(path):
        print(f"gds: missing {path}")
        sys.exit(1)

# Read the DEF with the platform's layer map
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")  # noqa: F821, set by -rd
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top).cell_index()

# Empty every cell but the top and the vias, then fill them from the cell library layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Keep only what the top cell uses, cells as instances
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

# Stop when the signal vias or wires are missing
top_cell = result.cell(top)
for name, number in [("M1", 19), ("M2", 20), ("M4", 40), ("M7", 70), ("V1", 21), ("V2", 25), ("V6", 65)]:
    index = result.find_layer(number, 0)
    shapes = 0 if index is None else top_cell.begin_shapes_rec(index).at_end() is False
    if not shapes:
        print(f"gds: no {name} shapes under {top}")
        errors += 1
# Signal routing uses the technology LEF's own vias, which vanish when the LEF is not found
vias = 0
for name in ["VIA12", "VIA23", "VIA34"]:
    cell = result.cell(f"VIA_{name}")
    if cell is None or cell.is_empty():
        print(f"gds: the signal via {name} has no layout")
        errors += 1
    else:
        vias += 1
instances = sum(1 for _ in top_cell.each_inst())
print(f"gds: {instances} instances in {top}, {result.cells()} cells")
if errors:
    print(f"gds: {errors} errors")
    sys.exit(1)
result.write(gds_file)  # noqa: F821
print(f"gds: wrote {gds_file}")  # noqa: F821

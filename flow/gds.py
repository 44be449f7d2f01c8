import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]

# the layer map is the platform's, the LEF files are named in full
# LEF paths inside the technology file count from the DEF's folder, and vias
# went missing without an error when they did not resolve.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()

layout = db.Layout()
layout.read(os.environ["INPUT_DEF"], options)
top = layout.cell(design)

# cell views from their own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, merge)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# cells left empty
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.cell_index() != result_top.cell_index() and not allowed.match(cell.name)]
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

# Without dates in the library header the same layout gives the same file,
# so a rebuilt GDS matches the one that sign-off judged.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(os.environ["OUTPUT_GDS"], save)
print(f"gds: {os.environ['OUTPUT_GDS']} with {result.cells()} cells")

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
design = "oatmeal_vqa"
# the SRAM macros have an abstract view only
abstract_only = re.compile(r"^fakeram")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"):
    lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# cell views come from the kit's GDS; the abstracts that the DEF reader made are emptied first
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
missing = [name for name in empty if not abstract_only.match(name)]
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)))
print("cells left as empty references: " + " ".join(sorted(empty)))

merged.write(gds_file)
print(f"wrote {gds_file}")

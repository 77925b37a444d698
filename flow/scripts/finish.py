"""GDS of a routed level, with the cells kept as instances, and its picture."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
build = os.environ["FLOW_BUILD"]
platform = os.environ["FLOW_PLATFORM"]
partition = "age_channel"
level_dir = os.path.join(build, level)

# Cell views. The .lyt names its LEF relative to the DEF's folder, so the list
# is given in full here, or the GDS would lose its vias.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
gds_files = []
for tag in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    gds_files.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# The top also places the memories, which have no layout and stay black boxes,
# and the partition, whose own GDS replaces its abstract.
black_boxes = ()
if level != partition:
    lefs += [
        os.path.join(platform, "lef", "fakeram_256x64.lef"),
        os.path.join(platform, "lef", "fakeram_256x128.lef"),
        os.path.join(build, partition, f"{partition}.lef"),
    ]
    gds_files.append(os.path.join(build, partition, "6_final.gds"))
    black_boxes = ("fakeram_256x64", "fakeram_256x128")

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(level_dir, "6_final.def"), options)
top_index = layout.cell(level).cell_index()

# Abstracts from the LEF give way to the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

gds_path = os.path.join(level_dir, "6_final.gds")
result.write(gds_path)
print(f"wrote {gds_path}, {result.cells()} cells")

# Picture, about 1000 pixels across
view = lay.LayoutView()
view.load_layout(gds_path)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = result.top_cell().dbbox()
width = 1000
height = max(40, int(width * box.height() / box.width()))
view.save_image(os.path.join(level_dir, f"{level}.png"), width, height)

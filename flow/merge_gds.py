"""Stream a level's final DEF to GDS with the kit's cell layouts and, at the top, the lane's layout."""

import os
import sys

import klayout.db as db

# A second argument names another build folder of the level, such as an ECO's
level = sys.argv[1]
build = sys.argv[2] if len(sys.argv) > 2 else os.path.join("build", level)
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_folder = os.path.join(platform, "lef")
cell_lefs = [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Views of the top's blocks and macros
# The kit has no layout of its memory macros, so they stay empty cells.
if level == "visor_fsi":
    macro_lefs = [os.path.join(lef_folder, f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
    block_lefs = [os.path.join("build", "visor_lane", "views", "visor_lane.lef")]
    block_gds = {"visor_lane": os.path.join("build", "visor_lane", "6_final.gds")}
    empty_allowed = ("fakeram_256x128", "fakeregfile_64x64")
    via_layers = (65,)
else:
    macro_lefs = []
    block_lefs = []
    block_gds = {}
    empty_allowed = ()
    via_layers = (21, 25, 35, 45, 55)

# Read the DEF with the platform's layer map
# LEF paths are given in full, because the technology file counts them from the DEF's folder and
# the vias would be lost without a word.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs + block_lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.top_cell()
print(f"merge_gds: {top.name} read from the DEF, {layout.cells()} cells")

# Take each block's own layout, with its copies of the kit's cells
# Cells of the same name are overwritten by the block's, which come from the same kit files.
for name, path in block_gds.items():
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, block_options)
    block = layout.cell(name)
    if block is None or block.is_empty():
        print(f"merge_gds: no layout of {name} in {path}")
        sys.exit(1)
    print(f"merge_gds: {name} taken from {path}")

# Fill the cell placeholders with the kit's layouts
placeholders = {cell.name for cell in layout.each_cell()
                if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in empty_allowed}
for path in cell_gds:
    kit = db.Layout()
    kit.read(path)
    for name in sorted(placeholders):
        source = kit.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        placeholders.discard(name)
print(f"merge_gds: {len(placeholders)} cells without a layout")
for name in sorted(placeholders):
    print(f"merge_gds: no layout for {name}")

# Check that the vias came through, V6 only at the top since the lanes stop at M6
vias = 0
for layer_number in via_layers:
    index = layout.find_layer(db.LayerInfo(layer_number, 0))
    if index is not None:
        vias += sum(1 for _ in top.begin_shapes_rec(index).each())
print(f"merge_gds: {vias} via shapes on the checked via layers")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print(f"merge_gds: more than one top cell: {' '.join(tops)}")
    sys.exit(1)

# Write without time stamps, so that the same layout gives the same file
output = os.path.join(build, "6_final.gds")
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"merge_gds: wrote {output}")
if placeholders or vias == 0:
    sys.exit(1)

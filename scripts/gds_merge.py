# Ruff-BTB GDS merge

import os
import sys

import pya

lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")
cell_lefs = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
sram_lefs = ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef", "fakeram7_256x32.lef"]
cell_gds = ["asap7sc7p5t_28_%s_220121a.gds" % flavour for flavour in ("R", "L", "SL")]

# Take the kit's layer map and reader settings, with the LEF files named by full path, since the
# technology file names them relative to wherever the DEF lies and vias go missing otherwise
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in ["asap7_tech_1x_201209.lef"] + cell_lefs + sram_lefs]

print("Reading %s" % design_def)
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Empty the cells that the LEF views drew, so that the kit's layouts replace them
library_cells = set()
for name in cell_gds:
    library = pya.Layout()
    library.read(os.path.join(gds_dir, name))
    library_cells.update(cell.name for cell in library.each_cell())
sram_masters = [name[:-len(".lef")] for name in sram_lefs]
used = [layout.cell(index) for index in top.called_cells()]
for cell in used:
    if cell.name in library_cells or cell.name in sram_masters:
        cell.clear()

# Merge the cell layouts in by name
for name in cell_gds:
    print("Merging %s" % name)
    layout.read(os.path.join(gds_dir, name))

# Every cell but the SRAM macros, which the kit draws in no GDS, must now have a layout
empty = sorted({cell.name for cell in used if cell.is_empty() and cell.name not in sram_masters})
if empty:
    print("Cells without a layout: %s" % " ".join(empty))
    sys.exit(1)
blackboxes = sorted({cell.name for cell in used if cell.name in sram_masters})
print("Black boxes, SRAM macros without a layout in the kit: %s" % " ".join(blackboxes))

# Write the design's own tree alone, cells kept as instances
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output_gds, save)
print("Wrote %s: top cell %s, %d cells" % (output_gds, top.name, len(used) + 1))

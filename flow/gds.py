# GDS merge

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A")
views = os.path.abspath(os.environ["LAYOUT_VIEWS"])
layout_dir = os.path.abspath(os.environ["LAYOUT_DIR"])
stage = os.environ.get("LAYOUT_STAGE", "5_route")
srams = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Read the DEF with the kit's layer map, taking each cell and SRAM from its own GDS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sky130A.map")
config.lef_files = [os.path.join(kit, "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"),
                    os.path.join(kit, "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")] + \
                   [os.path.join(views, f"{sram}.lef") for sram in srams]
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(kit, "libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")] + \
                            [os.path.join(kit, f"libs.ref/sky130_sram_macros/gds/{sram}.gds") for sram in srams]
config.dbu = 0.001
layout = pya.Layout()
print(f"reading {stage}.def", flush=True)
layout.read(os.path.join(layout_dir, f"{stage}.def"), options)

# Check that no cell was left without its layout
top = layout.top_cells()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in ("czt_recon",)]
print(f"top cells: {' '.join(cell.name for cell in top)}; empty cells: {len(empty)} {' '.join(empty[:10])}", flush=True)
if len(top) != 1 or empty:
    raise SystemExit("GDS merge failed")

# Copy the block's pin shapes from the pin datatype 16 to datatype 20
# The top level's router reaches a pin only where it also finds the shape on datatype 20, so wires
# stop short of pins that carry datatype 16 alone.
block = top[0]
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    target = layout.layer(info.layer, 20)
    shapes = block.shapes(index)
    copied += shapes.size()
    block.shapes(target).insert(shapes)
print(f"copied {copied} pin shapes from datatype 16 to 20", flush=True)

output = os.path.join(layout_dir, "czt_recon.gds")
layout.write(output)
print(f"wrote {output}", flush=True)

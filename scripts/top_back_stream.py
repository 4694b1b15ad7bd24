import os
import re

import pya

# run with: klayout -zz -r scripts/top_back_stream.py -rd def_file=... -rd gds_file=...
#   -rd platform=... -rd tile_lef=... -rd tile_gds=... -rd top=cgra_top
# KLayout ends a script quietly and with status 0 on sys.exit, so every
# failure raises instead.
names = globals()
for key in ("def_file", "gds_file", "platform", "tile_lef", "tile_gds", "top"):
    if key not in names:
        raise RuntimeError(f"stream: -rd {key}=... is missing")
if not tile_gds or not os.path.isfile(tile_gds):
    raise RuntimeError(f"stream: no tile GDS '{tile_gds}': the top's GDS would hold the abstract only")

# The platform's technology file names its LEFs relative to the DEF, so they
# are given here with absolute paths. Without the technology LEF the vias are lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "SL", "R")
] + [os.path.abspath(tile_lef)]

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"stream: no cell {top} in {def_file}")
if layout.cell("cgra_tile") is None:
    raise RuntimeError(f"stream: no cgra_tile in {def_file}")
size = re.search(r"MACRO cgra_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(tile_lef).read(), re.S)
if size is None:
    raise RuntimeError(f"stream: no size of cgra_tile in {tile_lef}")
width, height = float(size.group(1)), float(size.group(2))

# cell and tile layouts
# Every cell is emptied of its LEF abstract and filled from its GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "SL", "R")]
sources.append(os.path.abspath(tile_gds))
for source in sources:
    layout.read(source)

# A tile GDS of another outline than the abstract the top was built from
# would put the tile's pins off the top's wires.
drawn = layout.cell("cgra_tile").dbbox()
if abs(drawn.width() - width) > 0.01 or abs(drawn.height() - height) > 0.01:
    raise RuntimeError(f"stream: {tile_gds} is {drawn.width():.3f} x {drawn.height():.3f} um, "
                       f"the abstract {width:.3f} x {height:.3f} um")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# The kit has no layout for its SRAM macros, so the tile's GDS carries them as
# empty cells, as the tile's own stream does.
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
black_boxes = [name for name in empty if name.startswith("fakeram7_")]
missing = [name for name in empty if name not in black_boxes and not (name == "cgra_tile" and not tile_gds)]
print(f"stream: {len(sources)} layouts merged; cgra_tile {'from ' + tile_gds if tile_gds else 'left empty, no tile GDS given'}; "
      f"no layout for {', '.join(black_boxes) or 'none'}")
if missing or orphans:
    raise RuntimeError(f"stream: cells without layout {missing}, orphan cells {orphans}")

result.write(gds_file)
print(f"stream: wrote {gds_file}")

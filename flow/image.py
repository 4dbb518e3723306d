# ==============================================================================
# image.py
# Small PNG of a placed block, by KLayout
# ==============================================================================

# klayout -zz -rd layout=FILE.def -rd lefs="TECH CELLS ..." -rd out=FILE.png -r flow/image.py

import colorsys
import re

import pya

WIDTH = 800

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.produce_special_routing = False

# Cells take their LEF geometry; without a GDS they would stay empty
options.lefdef_config.macro_resolution_mode = 1

block = pya.Layout()
block.read(layout, options)
top = block.top_cell()
die = top.bbox()
scale = WIDTH / die.width()
height = int(die.height() * scale) + 1
image = pya.PixelBuffer(WIDTH, height)
image.fill(0xFFFFFFFF)


# Lanes in a colour wheel, SRAMs grey, the rest dark blue
def colour(name, cell):
    if cell.startswith("fakeram"):
        return 0xFF909090
    if cell.startswith("TAPCELL") or cell.startswith("VIA"):
        return None
    lane = re.match(r"u_lane\\?\[(\d+)\\?\]", name)
    if lane:
        red, green, blue = colorsys.hsv_to_rgb(int(lane.group(1)) / 16.0, 0.55, 0.9)
        return 0xFF000000 | int(red * 255) << 16 | int(green * 255) << 8 | int(blue * 255)
    return 0xFF2A3F66


for instance in top.each_inst():
    name = str(instance.property("name") or "")
    fill = colour(name, instance.cell.name)
    if fill is None:
        continue
    box = instance.bbox()
    x0 = int((box.left - die.left) * scale)
    x1 = max(x0 + 1, int((box.right - die.left) * scale))
    y0 = int((die.top - box.top) * scale)
    y1 = max(y0 + 1, int((die.top - box.bottom) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        for x in range(max(x0, 0), min(x1, WIDTH)):
            image.set_pixel(x, y, fill)

image.write_png(out)

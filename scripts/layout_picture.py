# ------------------------------------------------------------------------------
# layout_picture.py  Writes a PNG of a DEF for the run records
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE
#         [-rd width=PIXELS] [-rd routing=1] [-rd window=X1,Y1,X2,Y2]
#         [-rd mark=PREFIX]
# The LEF views are the platform's, read in place. window zooms to a box in
# um, and mark fills the outlines of the instances whose names begin with
# PREFIX in red.

import glob
import os
import re

import pya

def_path = globals().get("def")
png_path = globals().get("png")
width = int(globals().get("width", 1600))
routing = globals().get("routing", "0") == "1"
window = globals().get("window")
mark = globals().get("mark")

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_DFF*.lef")))
lefs += [os.path.join(platform, name + ".lef")
         for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_routing = routing
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, or the signal wires on M4 to M7
colors = {"M4": 0x2060c0, "M5": 0x20a040, "M6": 0xd08020, "M7": 0xc02040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name + " " + properties.name
    if routing:
        metal = next((m for m in colors if name.startswith(m + " ") or name.startswith(m + ".") or (" " + m) in name), None)
        properties.visible = metal is not None and "PIN" not in name and "LEFOBS" not in name
        if metal:
            properties.fill_color = colors[metal]
            properties.frame_color = colors[metal]
            properties.dither_pattern = 0
    else:
        properties.visible = properties.source_name == "OUTLINE" or "OUTLINE" in properties.name
    view.set_layer_properties(layer, properties)
    layer.next()
# Marked instances, from the DEF's placement and their masters' outlines
if mark:
    text = open(def_path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    cellview = view.cellview(0)
    layout = cellview.layout()
    marker = layout.layer(pya.LayerInfo(1000, 0, "MARK"))
    found = 0
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if not name.startswith(mark):
            continue
        box = layout.cell(master).bbox()
        left = int(round(int(x) / units / layout.dbu))
        bottom = int(round(int(y) / units / layout.dbu))
        cellview.cell.shapes(marker).insert(pya.Box(left, bottom, left + box.width(), bottom + box.height()))
        found += 1
    if not found:
        raise SystemExit(f"no instance named {mark}* in {def_path}")
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0"
    properties.fill_color = 0xe02020
    properties.frame_color = 0xe02020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

if window:
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
    height = int(width * (y2 - y1) / (x2 - x1))
else:
    view.zoom_fit()
    height = width // 2
view.save_image(png_path, width, height)

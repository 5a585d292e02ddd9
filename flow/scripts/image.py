# Layout picture
# Run as: klayout -zz -r flow/scripts/image.py -rd source=PLACED.def -rd picture=PLACED.png [-rd routed=1]
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for name in ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
             "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
    lefs.append(os.path.join(platform, "lef", name + ".lef"))

# Read the DEF with the kit's LEFs in place
print("image: reading", source)
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(source, options, True)

# Draw global-routing overflow boxes from a congestion report, when one is given
congestion = globals().get("markers", "")
if congestion:
    import re
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    overflow_layer = layout.layer(pya.LayerInfo(999, 0, "OVERFLOW"))
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    count = 0
    with open(congestion) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x1, y1, x2, y2 = (float(value) for value in found.groups())
                # Draw each tile 2 um larger on every side, so that it shows at this scale
                top.shapes(overflow_layer).insert(pya.DBox(x1, y1, x2, y2).enlarged(2.0, 2.0))
                count += 1
    if count == 0:
        raise SystemExit("image: no boxes read from " + congestion)
    print("image: drew", count, "overflow boxes")
    view.add_missing_layers()

# Show cells, macros, the keep-out and pins, at about 800 pixels wide
colors = {"OUTLINE": 0xffffff, "M4.BLK": 0x4080ff, "PLACEMENT_BLK": 0xff4040,
          "M4.PIN": 0xffc000, "M5.PIN": 0xffc000, "M1": 0x40c040, "OVERFLOW": 0xff00ff}
# A routed DEF (-rd routed=1): signal wires by layer, hatched so that the layers below show through
routed_layers = {}
if globals().get("routed", ""):
    routed_layers = {"M2": 0x3060ff, "M3": 0x20c0c0, "M4": 0xc0c000, "M5": 0xff8000, "M6": 0xff40ff,
                     "M7": 0xe0e0e0}
    del colors["M1"]
    colors.update(routed_layers)
layout = view.active_cellview().layout()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    properties.visible = name in colors
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        # Draw outlines hollow and everything else solid
        properties.dither_pattern = 1 if name == "OUTLINE" else (5 if name in routed_layers else 0)
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#000000")
view.max_hier()
box = view.active_cellview().cell.dbbox()
height = int(800 * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, 800, height)
print("image: wrote", picture)

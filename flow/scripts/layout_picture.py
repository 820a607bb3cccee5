# PNG of a placed or routed DEF, drawn by KLayout from the LEF views
import os
import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
def_file = os.environ["DEF"]
png_file = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "1200"))
extra_lefs = [name for name in os.environ.get("EXTRA_LEF", "").split() if name]

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(os.path.join(platform, "lef"))):
    if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram_256x128"):
        lefs.append(os.path.join(platform, "lef", name))
lefs += [os.path.abspath(name) for name in extra_lefs]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# colours by layer
# The kit's layer table draws LEF abstracts almost white, so each layer gets a
# plain colour here: cell outlines grey, metals from blue to red going up.
metal_colours = {"M1": 0x4060c0, "M2": 0x3090d0, "M3": 0x20a080, "M4": 0x80b020,
                 "M5": 0xd0a020, "M6": 0xe07020, "M7": 0xd03030, "M8": 0xa02080, "M9": 0x602090}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    if info.name:
        props.source_name = info.name
    base = (info.name or "").split(".")[0]
    colour = metal_colours.get(base, 0x9a9a9a)
    props.fill_color = colour
    props.frame_color = colour
    solid = base in metal_colours and not (info.name or "").endswith("OBS")
    props.dither_pattern = 0 if solid else 5
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")

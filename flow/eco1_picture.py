import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
build = os.environ["CHEST_BUILD"]
srams = ("fakeram_256x128", "fakeram_256x64", "fakeram_32x46", "fakeram7_64x28", "fakeram7_256x32")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = (
    [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, name + ".lef") for name in srams]
)

view = lay.LayoutView(True)
view.load_layout(os.path.join(build, "final.def"), options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# edited cells by name, as the ECO listed them
kinds = {}
with open(os.path.join(build, "eco1_cells.txt")) as stream:
    for line in stream:
        kind, name = line.split()
        kinds[name.replace("\\", "")] = kind

# The DEF reader keeps each component's name as a property of its instance. Fill and taps would
# hide the cells, so they go
boxes = {"added": [], "rewired": []}
for inst in list(top.each_inst()):
    if inst.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        inst.delete()
        continue
    name = inst.property(1)
    name = name.replace("\\", "") if isinstance(name, str) else None
    if name in kinds:
        boxes[kinds[name]].append(inst.bbox())
missing = len(kinds) - len(boxes["added"]) - len(boxes["rewired"])
if missing:
    raise SystemExit(f"eco1 picture: {missing} edited cells not found in final.def")

# the supply straps on M5 and above would hide the cells
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.layer_index() >= 0 and layout.get_info(properties.layer_index()).name.startswith(hidden):
        properties.visible = False
    layers.next()

# marks a few microns wide, so that they show on the whole die, and the cells' own outlines for
# the close-up
grow = int(1.5 / layout.dbu)
for kind, colour, number in (("rewired", 0xffd000, 1001), ("added", 0xff2020, 1000)):
    layer = layout.layer(number, 0, f"eco1 {kind}")
    for box in boxes[kind]:
        top.shapes(layer).insert(box.enlarged(grow, grow))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind == "added" else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(os.path.join(build, "eco1.png"), 1600, 1000)

area = db.Box()
for box in boxes["added"] + boxes["rewired"]:
    area += box
view.zoom_box(area.enlarged(int(10 / layout.dbu), int(10 / layout.dbu)).to_dtype(layout.dbu))
view.save_image(os.path.join(build, "eco1_detail.png"), 1600, 1000)
print(f"eco1 picture: {len(boxes['added'])} added and {len(boxes['rewired'])} rewired cells marked")

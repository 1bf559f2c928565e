# Picture of the placed block: cells, macros and pins
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]
config.read_lef_with_def = False
placed = pya.Layout()
placed.read(os.environ["DEF"], options)
top = placed.top_cell()

# Cell sizes from the LEF files
sizes = {}
for path in config.lef_files:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = pya.Box(0, 0, round(float(words[1]) / placed.dbu), round(float(words[3]) / placed.dbu))

# Outlines of the die, cells and macros and the pin shapes, copied into a
# plain layout so that nothing else is drawn
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("itm")
die, cells, macros, pins = (picture.layer(number, 0) for number in (1, 2, 3, 4))
area = open(os.environ["DEF"]).read(100000).split("DIEAREA")[1].split(";")[0].replace("(", " ").replace(")", " ").split()
canvas.shapes(die).insert(pya.Box(*map(int, area)))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("fakeram", "fakeregfile")):
        canvas.shapes(macros).insert(sizes[name].transformed(instance.trans))
    elif name in sizes and not name.startswith("TAPCELL"):
        canvas.shapes(cells).insert(sizes[name].transformed(instance.trans))
for index in placed.layer_indexes():
    if placed.get_info(index).name in ("M4.PIN", "M5.PIN"):
        canvas.shapes(pins).insert(top.shapes(index))

# Cells in blue, macros in grey, signal pins in red
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, frame, fill, pattern in ((pins, 0xcc0000, 0xcc0000, 0), (macros, 0x303030, 0xb8b8b8, 0),
                                    (cells, 0x6f97c0, 0x6f97c0, 0), (die, 0x303030, 0xffffff, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = canvas.dbbox()
width = 1200
view.save_image(os.environ["IMAGE"], width, int(width * box.height() / box.width()) + 10)

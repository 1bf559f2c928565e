# Picture of the routed block from its GDS: the signal layers M2 to M7 in
# solid colours, the supply straps of M8 and M9 as outlines
import os

import pya

layers = (  # GDS layer, colour
    (90, 0x606060), (80, 0x909090),
    (70, 0x00a0a0), (60, 0x8040c0), (50, 0xd03030), (40, 0xe09020), (30, 0x30a040), (20, 0x3060d0))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS"], False)
view.clear_layers()
for number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 1 if number >= 80 else 0
    node.width = 1
    view.insert_layer(view.begin_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "1600")), int(os.environ.get("HEIGHT", "820")))
print("image_routed: wrote " + os.environ["IMAGE"])

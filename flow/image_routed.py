# Picture of the routed block from its GDS: macros, cell area and signal routing
import os

import pya

source = pya.Layout()
source.read(os.environ["GDS"])
top = source.top_cell()
dbu = source.dbu

# Pixel grid over the die
# Wires are far narrower than a pixel, so each layer is drawn by the share of
# every pixel that it covers, not by outlines.
die = top.bbox()
width = int(os.environ.get("WIDTH", "640"))
margin = 4
scale = die.width() / (width - 2 * margin)
height = int(die.height() / scale) + 2 * margin + 1


def new_grid():
    return [0.0] * (width * height)


def deposit(grid, box):
    left = (box.left - die.left) / scale + margin
    right = (box.right - die.left) / scale + margin
    low = (die.top - box.top) / scale + margin
    high = (die.top - box.bottom) / scale + margin
    for row in range(int(low), min(int(high) + 1, height)):
        rows = min(high, row + 1) - max(low, row)
        if rows <= 0:
            continue
        for column in range(int(left), min(int(right) + 1, width)):
            columns = min(right, column + 1) - max(left, column)
            if columns > 0:
                grid[row * width + column] += rows * columns


# Macro sizes from the kit's LEF, since the kit gives the macros no layout
# and their GDS cells are empty
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
sizes = {}
for name in ("fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x32"):
    for line in open(platform + name + ".lef"):
        words = line.split()
        if words[:1] == ["SIZE"]:
            sizes[name] = pya.Box(0, 0, round(float(words[1]) / dbu), round(float(words[3]) / dbu))
            break

# Logic cells and macros
# Fillers, decaps, taps and via cells are left out, so the cell layer shows
# where the logic sits.
physical = ("FILLER", "DECAP", "TAPCELL", "VIA_")
cells = new_grid()
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        macros.append(sizes[name].transformed(instance.trans))
    elif not name.startswith(physical):
        deposit(cells, instance.bbox())

# Signal wires of M2 to M7
# Supply shapes are dropped. The straps of M5 to M9 are wider than any signal
# wire (0.032 um at most). The top level's own M1 holds only the followpin
# rails, and the M2 rails lie on them.
widest_signal = round(0.032 / dbu)
rails = pya.Region(top.shapes(source.find_layer(19, 0)))
wires = new_grid()
for number in (20, 30, 40, 50, 60, 70):
    region = pya.Region()
    for shape in top.shapes(source.find_layer(number, 0)).each():
        box = shape.bbox()
        if min(box.width(), box.height()) <= widest_signal:
            region.insert(box)
    if number == 20:
        region = region.not_interacting(rails)
    for box in region.each():
        deposit(wires, box.bbox())

# Colours
# Cells and wires tint each pixel by the share that they cover. The layers'
# shares add up, so a pixel covered once over in wires takes the full colour.
background = (255, 255, 255)
cell_colour = (232, 220, 192)
wire_colour = (52, 92, 168)
macro_colour = (150, 150, 150)
edge_colour = (48, 48, 48)


def mix(base, colour, share):
    share = max(0.0, min(1.0, share))
    return tuple(round(b + (c - b) * share) for b, c in zip(base, colour))


def pack(colour):
    return 0xff000000 | colour[0] << 16 | colour[1] << 8 | colour[2]


image = pya.PixelBuffer(width, height)
for row in range(height):
    for column in range(width):
        index = row * width + column
        colour = mix(background, cell_colour, cells[index])
        colour = mix(colour, wire_colour, wires[index])
        image.set_pixel(column, row, pack(colour))


def frame(box, colour):
    left = int((box.left - die.left) / scale) + margin
    right = int((box.right - die.left) / scale) + margin
    low = int((die.top - box.top) / scale) + margin
    high = int((die.top - box.bottom) / scale) + margin
    for row in range(low, high + 1):
        for column in range(left, right + 1):
            if row in (low, high) or column in (left, right):
                image.set_pixel(column, row, pack(edge_colour))
            elif colour:
                image.set_pixel(column, row, pack(colour))


for box in macros:
    frame(box, macro_colour)
frame(die, None)
image.write_png(os.environ["IMAGE"])
print("image_routed: wrote " + os.environ["IMAGE"])

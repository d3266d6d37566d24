# Congestion picture from global route guides
#
# Usage: klayout -zz -r scripts/congestion_picture.py -rd guides=IN.guide -rd png=OUT.png
#        [-rd width=1400] [-rd die="x0 y0 x1 y1"]
#
# Each guide box counts one track of demand in every global route cell that it
# covers, on its own layer. The picture shows the demand of the horizontal
# layers (M2, M4, M6) in the upper half and of the vertical ones (M3, M5, M7)
# in the lower half, against the tracks that each cell holds by pitch alone:
# white empty, yellow half full, red full and purple over. Supply shapes and
# the tiles' obstructions are left out of the track count.

import sys

import klayout.db as db
import klayout.lay as lay

guides_path = globals().get("guides")
png_path = globals().get("png")
if not guides_path or not png_path:
    print("congestion_picture: FAIL give -rd guides=... and -rd png=...")
    sys.exit(2)
width = int(globals().get("width", "1400"))

# ASAP7 routing pitches in um
pitch = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
horizontal = ("M2", "M4", "M6")
vertical = ("M3", "M5", "M7")

# Read the guide boxes
boxes = []
with open(guides_path) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 5 and fields[4] in pitch:
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[:4])
            except ValueError:
                print(f"congestion_picture: FAIL unparsed line: {line.strip()}")
                sys.exit(1)
            boxes.append((x0, y0, x1, y1, fields[4]))
if not boxes:
    print(f"congestion_picture: FAIL no guide box in {guides_path}")
    sys.exit(1)

# The guides are in DBU on the global route grid; the cell is the smallest box side
dbu_per_um = float(globals().get("dbu", "1000"))
cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
if cell <= 0:
    print("congestion_picture: FAIL a guide box has no area")
    sys.exit(1)
x_min = min(b[0] for b in boxes)
y_min = min(b[1] for b in boxes)
columns = int(round((max(b[2] for b in boxes) - x_min) / cell))
rows = int(round((max(b[3] for b in boxes) - y_min) / cell))
demand = {name: [[0] * columns for _ in range(rows)] for name in ("h", "v")}
for x0, y0, x1, y1, layer in boxes:
    group = "h" if layer in horizontal else "v"
    for row in range(int(round((y0 - y_min) / cell)), int(round((y1 - y_min) / cell))):
        for column in range(int(round((x0 - x_min) / cell)), int(round((x1 - x_min) / cell))):
            demand[group][row][column] += 1

# Tracks that a cell holds in each direction, summed over the direction's layers
capacity = {"h": sum(cell / (pitch[l] * dbu_per_um) for l in horizontal),
            "v": sum(cell / (pitch[l] * dbu_per_um) for l in vertical)}

# Draw: one layout cell per global route cell, coloured by its fill
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
buckets = [(0.25, 0xffffff), (0.5, 0xfff3b0), (0.75, 0xffd700), (1.0, 0xff4500), (9e9, 0x800080)]
layers = [layout.layer(index + 1, 0) for index in range(len(buckets))]
gap = rows * cell * 0.05
counts = [0] * len(buckets)
for group, offset in (("h", rows * cell + gap), ("v", 0.0)):
    for row in range(rows):
        for column in range(columns):
            fill = demand[group][row][column] / capacity[group]
            for index, (limit, _) in enumerate(buckets):
                if fill <= limit:
                    break
            counts[index] += 1
            x = column * cell
            y = row * cell + offset
            top.shapes(layers[index]).insert(db.Box(int(x), int(y), int(x + cell), int(y + cell)))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
handle = view.show_layout(layout, False)
view.clear_layers()
for index, (limit, colour) in enumerate(buckets):
    props = lay.LayerPropertiesNode()
    props.source = f"{index + 1}/0@{handle + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = int(width * (2 * rows * cell + gap) / (columns * cell)) + 1
view.save_image(png_path, width, max(height, 50))
print(f"congestion_picture: {columns} x {rows} cells of {cell / dbu_per_um:.3f} um, "
      f"cells by fill (<=25%, <=50%, <=75%, <=100%, over): {counts}")

# ============================================================================
# layout_image.py    Placement picture, coloured by unit
# ============================================================================
#
# $PYTHON_EXE scripts/layout_image.py BOXES PNG
# BOXES is written by scripts/placement_boxes.tcl.

import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

boxes_file, png = sys.argv[1], sys.argv[2]

# ---------------------------------------------------------------- units
UNITS = [
    ("channels", r"^g_chan", "#1f77b4"),
    ("loop unit", r"^u_loop", "#17becf"),
    ("configuration", r"^u_cfg", "#7f7f7f"),
    ("replicas", r"^g_rep\[\d\]\.u_replica", "#9467bd"),
    ("correlator rows", r"^g_rep\[\d\]\.u_row", "#e377c2"),
    ("Doppler engine", r"^u_doppler", "#ff7f0e"),
    ("power stage", r"^u_power", "#d62728"),
    ("drain and stream", r"^u_(drain|fifo|axis)", "#8c564b"),
    ("front end, time base", r"^u_(fe_port|time_base|seg_writer|bitbuf_ports|rst)", "#2ca02c"),
    ("other", r"", "#bcbd22"),
]

boxes = open(boxes_file).read().split("\n")
_, _, *die, dbu = boxes[0].split()

picture = db.Layout()
picture.dbu = 1.0 / float(dbu)
canvas = picture.create_cell("placement")
layers = [picture.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = picture.layer(100, 0)
outline_layer = picture.layer(101, 0)

canvas.shapes(outline_layer).insert(db.Box(*map(int, die)))
for line in boxes[1:]:
    if not line.strip():
        continue
    name, master, *box = line.split()
    box = db.Box(*map(int, box))
    if "sram" in master:
        canvas.shapes(macro_layer).insert(box)
        continue
    if "tapvpwrvgnd" in master or "fill" in master:
        continue
    for index, (label, pattern, colour) in enumerate(UNITS):
        if re.match(pattern, name.replace("\\", "")):
            canvas.shapes(layers[index]).insert(box)
            break


colours = {number: colour for number, (label, pattern, colour) in enumerate(UNITS, start=1)}
colours[100] = "#000000"
colours[101] = "#000000"

with tempfile.TemporaryDirectory() as folder:
    gds = os.path.join(folder, "placement.gds")
    picture.write(gds)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current().dup()
        colour = int(colours[props.source_layer][1:], 16)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if props.source_layer < 100 else 1
        props.width = 2 if props.source_layer == 100 else 1
        view.set_layer_properties(layer, props)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1500, 1000)

for label, pattern, colour in UNITS:
    print(f"{colour} {label}")

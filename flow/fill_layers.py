#!/usr/bin/env python3
# ============================================================================
# fill_layers.py    Platform layer table with the fill layers mapped
# ============================================================================

import re
import sys

# The platform table maps no DEF fill layer, so KLayout numbers met1.FILL
# and the rest itself (5/28 to 13/28) and the fill leaves the kit's
# layers. These are the kit's fill layers.
FILL_LAYERS = [
    ("li1.FILL",  56, 28),
    ("met1.FILL", 36, 28),
    ("met2.FILL", 41, 28),
    ("met3.FILL", 34, 28),
    ("met4.FILL", 51, 28),
    ("met5.FILL", 59, 28),
]

template, output = sys.argv[1:3]
with open(template) as source:
    text = source.read()

# LEF/DEF reader map
lefdef = re.search(r"<lefdef>.*?</lefdef>", text, re.S)
if not lefdef:
    sys.exit(f"fill_layers: no <lefdef> reader options in {template}")
table = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef.group(0), re.S)
if not table:
    sys.exit(f"fill_layers: no LEF/DEF layer map in {template}")
if ".FILL" in table.group(1):
    sys.exit(f"fill_layers: {template} already maps fill layers")

entries = ";".join(f"'{name} : {layer}/{datatype}'" for name, layer, datatype in FILL_LAYERS)
start = lefdef.start() + table.end(1)
text = text[:start] + ";" + entries + text[start:]

with open(output, "w") as target:
    target.write(text)
print(f"fill_layers: {output} maps {', '.join(name for name, _, _ in FILL_LAYERS)}")

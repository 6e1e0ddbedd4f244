#!/usr/bin/env python3
# ============================================================================
# move_pin.py    Abstract copy with one pin moved along its edge
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("pin")
parser.add_argument("distance", type=float, help="um, upwards")
parser.add_argument("lef")
parser.add_argument("out")
args = parser.parse_args()

inside = False
moved = 0
lines = []
with open(args.lef) as lef:
    for line in lef:
        if re.match(rf"\s*PIN\s+{re.escape(args.pin)}\s*$", line):
            inside = True
        elif inside and re.match(rf"\s*END\s+{re.escape(args.pin)}\s*$", line):
            inside = False
        elif inside:
            match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
                line = (f"{match.group(1)}{x1:g} {y1 + args.distance:g} {x2:g} {y2 + args.distance:g}"
                        f"{match.group(6)}\n")
                moved += 1
        lines.append(line)

if not moved:
    sys.exit(f"move_pin: no shape of pin {args.pin} in {args.lef}")
with open(args.out, "w") as out:
    out.writelines(lines)
print(f"move_pin: {moved} shapes of {args.pin} moved by {args.distance:g} um")

#!/usr/bin/env python3
# ============================================================================
# route_detours.py    Nets whose global route runs far beyond their pins
# ============================================================================
#
# python3 scripts/route_detours.py GUIDES PINS [--top N] [--columns C --rows R]
#
#   GUIDES  route guides written by the global route (write_guides)
#   PINS    pin boxes of the same database (scripts/net_pins.tcl)
#
# A net's guide length is the sum over its metal guide boxes of the longer
# side (via and pin boxes are one gcell and add little). A net counts as
# detoured when its guide length exceeds twice the half-perimeter of its
# pin box plus 200 um: a Steiner tree of many pins can be half as long
# again as the half-perimeter, a detour around a macro adds a few hundred
# micrometres, and what is left is a route sent round congestion. The
# excess is the guide length less the half-perimeter.
#
# Any line of either file that does not parse, and any routed net that the
# pin file does not list, stops the script with FAIL and exit status 1.

import argparse
import collections
import signal
import sys


def fail(message):
    print(f"FAIL route_detours {message}")
    sys.exit(1)


def read_pins(path):
    pins = {}
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if number == 1:
                if len(fields) != 8 or fields[:2] != ["#", "dbu"] or fields[3] != "die":
                    fail(f"{path}:1 is not a pin-file header: {line.strip()}")
                try:
                    dbu = int(fields[2])
                    die = [int(value) / dbu for value in fields[4:8]]
                except ValueError:
                    fail(f"{path}:1 has a value that is not a number")
                header = (dbu, die)
                continue
            if len(fields) != 6:
                fail(f"{path}:{number} does not parse: {line.strip()}")
            try:
                x0, y0, x1, y1, count = (int(value) for value in fields[1:])
            except ValueError:
                fail(f"{path}:{number} has a value that is not a number")
            pins[fields[0].replace("\\", "")] = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu, count)
    if header is None:
        fail(f"{path} is empty")
    return header[0], header[1], pins


def read_guides(path):
    name = None
    boxes = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text == "(":
                if name is None or boxes is not None:
                    fail(f"{path}:{number} opens a net without a name")
                boxes = []
                continue
            if text == ")":
                if boxes is None:
                    fail(f"{path}:{number} closes no net")
                yield name, boxes
                name = None
                boxes = None
                continue
            fields = text.split()
            if boxes is None:
                if len(fields) != 1 or name is not None:
                    fail(f"{path}:{number} does not parse: {text}")
                name = fields[0]
                continue
            if len(fields) != 5:
                fail(f"{path}:{number} does not parse: {text}")
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                fail(f"{path}:{number} has a coordinate that is not a number")
            boxes.append((x0, y0, x1, y1, fields[4]))
    if name is not None or boxes is not None:
        fail(f"{path} ends inside a net")


def main():
    # a reader that stops early (head) ends the output quietly
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("pins")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=4)
    args = parser.parse_args()

    dbu, die, pins = read_pins(args.pins)
    nets = 0
    total = 0.0
    detoured = []
    for name, boxes in read_guides(args.guides):
        key = name.replace("\\", "")
        metal = [box for box in boxes if box[4].startswith("met")]
        if not metal:
            continue
        if key not in pins:
            fail(f"net {name} has guides but is not in the pin file")
        nets += 1
        # guide coordinates are in database units, like the pin file
        length = sum(max(box[2] - box[0], box[3] - box[1]) for box in metal) / dbu
        total += length
        x0, y0, x1, y1, count = pins[key]
        half_perimeter = (x1 - x0) + (y1 - y0)
        if length > 2 * half_perimeter + 200:
            detoured.append((length, half_perimeter, name, (x0 + x1) / 2, (y0 + y1) / 2, count))
    if nets == 0:
        fail(f"{args.guides} holds no routed net")

    excess = sum(length - half for length, half, *_ in detoured)
    print(f"nets routed: {nets}; guide length {total / 1e6:.2f} m; detoured: {len(detoured)} "
          f"({100.0 * len(detoured) / nets:.1f}%), their excess {excess / 1000:.0f} mm "
          f"({100.0 * excess / total:.1f}% of the guide length)")
    detoured.sort(key=lambda row: row[1] - row[0])
    for length, half, name, _, _, count in detoured[:args.top]:
        print(f"  {name}: guide {length:.0f} um, half-perimeter {half:.0f} um, {count} pins")

    width = die[2] - die[0]
    height = die[3] - die[1]
    counts = collections.Counter()
    excesses = collections.Counter()
    for length, half, _, x, y, _ in detoured:
        column = min(args.columns - 1, int((x - die[0]) / width * args.columns))
        row = min(args.rows - 1, int((y - die[1]) / height * args.rows))
        counts[column, row] += 1
        excesses[column, row] += length - half
    print(f"detoured nets / excess mm by the centre of their pins, {args.columns} columns "
          f"west to east, {args.rows} rows north to south:")
    for row in range(args.rows - 1, -1, -1):
        print("  " + "  ".join(f"{counts[column, row]:5d} /{excesses[column, row] / 1000:5.0f}"
                               for column in range(args.columns)))


if __name__ == "__main__":
    main()

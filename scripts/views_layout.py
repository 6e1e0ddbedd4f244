#!/usr/bin/env python3
# ============================================================================
# views_layout.py    Abstract LEF read back against the GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# Drawing, pin and label layers of the kit's metals, and the fill layers
# (datatype 28) on which the foundry's density and LVS decks look for fill
METALS = {
    "li1":  {"drawing": (67, 20), "pin": (67, 16), "label": (67, 5)},
    "met1": {"drawing": (68, 20), "pin": (68, 16), "label": (68, 5), "fill": (36, 28)},
    "met2": {"drawing": (69, 20), "pin": (69, 16), "label": (69, 5), "fill": (41, 28)},
    "met3": {"drawing": (70, 20), "pin": (70, 16), "label": (70, 5), "fill": (34, 28)},
    "met4": {"drawing": (71, 20), "pin": (71, 16), "label": (71, 5), "fill": (51, 28)},
    "met5": {"drawing": (72, 20), "pin": (72, 16), "label": (72, 5), "fill": (59, 28)},
}
OUTLINE = (235, 4)
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
OBSTRUCTED = ["li1", "met1", "met2", "met3", "met4"]


class LefError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef(path, dbu):
    def to_dbu(text):
        return int(round(float(text) / dbu))

    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and macro["name"]:
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "boxes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if len(words) != 5:
                    raise LefError(f"line {number}: unparsed RECT")
                box = tuple(to_dbu(value) for value in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["boxes"].append((layer, box))
                else:
                    raise LefError(f"line {number}: RECT outside a pin or OBS")
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif key == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                pin = None
    if macro["name"] is None or macro["size"] is None:
        raise LefError("no MACRO with a SIZE")
    return macro


# ---------------------------------------------------------------- GDS
def layer_boxes(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return []
    return [shape.bbox() for shape in cell.shapes(index).each() if shape.is_box() or shape.is_polygon()]


def layer_texts(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return []
    return [(shape.text_string, shape.text_pos) for shape in cell.shapes(index).each() if shape.is_text()]


def fill_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 28:
            continue
        iterator = cell.begin_shapes_rec(index)
        count = 0
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def as_box(box):
    return db.Box(box[0], box[1], box[2], box[3])


def um(value, dbu):
    return f"{value * dbu:.3f}"


# ---------------------------------------------------------------- checks
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("fill", help="fill shapes in the database, one 'layer count' a line")
    args = parser.parse_args()

    results = []

    def result(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} layout {name}: {text}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL layout gds: {args.gds} does not read: {error}")
        return 1
    dbu = layout.dbu
    try:
        macro = read_lef(args.lef, dbu)
    except (OSError, LefError) as error:
        print(f"FAIL layout lef: {args.lef}: {error}")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        print(f"FAIL layout gds: top cells {[cell.name for cell in tops]}, expected {macro['name']} alone")
        return 1
    top = tops[0]

    # Outline
    width, height = macro["size"]
    outlines = layer_boxes(layout, top, OUTLINE)
    expected = db.Box(0, 0, width, height)
    result("outline", len(outlines) == 1 and outlines[0] == expected,
           f"LEF {um(width, dbu)} x {um(height, dbu)} um, GDS boundary "
           + (", ".join(f"{um(box.width(), dbu)} x {um(box.height(), dbu)} um at "
                        f"({um(box.left, dbu)}, {um(box.bottom, dbu)})" for box in outlines) or "missing"))

    # Signal pins
    labels = {}
    for name in METALS:
        for text, position in layer_texts(layout, top, METALS[name]["label"]):
            labels.setdefault(text, []).append((name, position))
    pin_boxes = {name: layer_boxes(layout, top, METALS[name]["pin"]) for name in METALS}

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name, pin in sorted(signals.items()):
        if len(pin["boxes"]) != 1:
            problems.append(f"{name} has {len(pin['boxes'])} LEF shapes")
            continue
        layer, box = pin["boxes"][0]
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{name} on {layer}")
            continue
        found = [position for label_layer, position in labels.get(name, []) if label_layer == layer]
        if not found:
            problems.append(f"{name} has no {layer} label in the GDS")
            continue
        holders = [gds_box for gds_box in pin_boxes[layer] if any(gds_box.contains(position) for position in found)]
        if as_box(box) not in holders:
            shown = ", ".join(str(holder) for holder in holders) or "none"
            problems.append(f"{name} LEF {layer} {as_box(box)} against GDS {shown}")
    extra = sorted(set(labels) - set(macro["pins"]))
    if extra:
        problems.append(f"GDS labels without a LEF pin: {extra[:4]}")
    result("pins", not problems,
           f"{len(signals)} signal pins, each on the same layer and box in the GDS" if not problems
           else f"{len(problems)} disagree, {'; '.join(problems[:4])}")

    # Supply pins
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    lef_supply = set()
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, box in pin["boxes"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{name} on {', '.join(layers) or 'no layer'}")
        lef_supply.update((str(as_box(box)) for layer, box in pin["boxes"]))
        found = [position for label_layer, position in labels.get(name, []) if label_layer == SUPPLY_LAYER]
        own = [as_box(box) for layer, box in pin["boxes"]]
        if not any(box.contains(position) for box in own for position in found):
            problems.append(f"{name} has no {SUPPLY_LAYER} label on its own straps in the GDS")
    gds_supply = {str(box) for box in pin_boxes[SUPPLY_LAYER]}
    if lef_supply != gds_supply:
        problems.append(f"{len(lef_supply - gds_supply)} LEF boxes missing from the GDS, "
                        f"{len(gds_supply - lef_supply)} GDS boxes missing from the LEF")
    if len(supplies) < 2:
        problems.append(f"supply pins {sorted(supplies)}")
    result("supply", not problems,
           f"{', '.join(sorted(supplies))} on {SUPPLY_LAYER} only, {len(gds_supply)} boxes the same in both" if not problems
           else "; ".join(problems[:4]))

    # Obstructions
    problems = []
    for layer in OBSTRUCTED:
        if macro["obs"].get(layer) != [(0, 0, width, height)]:
            problems.append(f"{layer} not obstructed over the outline")
    strap_region = db.Region([as_box(box) for pin in supplies.values() for layer, box in pin["boxes"]])
    blocked = db.Region([as_box(box) for box in macro["obs"].get(SUPPLY_LAYER, [])])
    if (blocked & strap_region).area():
        problems.append(f"{SUPPLY_LAYER} obstruction over a supply pin")
    uncovered = db.Region(db.Box(0, 0, width, height)) - blocked - strap_region
    if uncovered.area():
        problems.append(f"{SUPPLY_LAYER} open over {uncovered.area() * dbu * dbu:.0f} um2 outside the straps")
    others = sorted(set(macro["obs"]) - set(OBSTRUCTED) - {SUPPLY_LAYER})
    if others:
        problems.append(f"obstructions on {', '.join(others)}")
    result("obstructions", not problems,
           f"{', '.join(OBSTRUCTED)} over the outline, {SUPPLY_LAYER} between the supply straps" if not problems
           else "; ".join(problems))

    # Metal fill
    expected_fill = {}
    try:
        with open(args.fill) as fill:
            for line in fill:
                if line.strip():
                    layer, count = line.split()
                    expected_fill[layer] = int(count)
    except (OSError, ValueError) as error:
        print(f"FAIL layout fill: {args.fill}: {error}")
        return 1
    counts = fill_counts(layout, top)
    problems = []
    known = {tuple(spec) for metal in METALS.values() for spec in metal.values()}
    for layer, count in sorted(expected_fill.items()):
        if layer not in METALS or "fill" not in METALS[layer]:
            problems.append(f"database fill on {layer}")
            continue
        spec = METALS[layer]["fill"]
        found = counts.get(spec, 0)
        if found != count:
            problems.append(f"{layer} {found} of {count} on {spec[0]}/{spec[1]}")
    stray = sorted(spec for spec in counts if spec not in known)
    if stray:
        problems.append(f"{sum(counts[spec] for spec in stray)} shapes on "
                        + ", ".join(f"{layer}/{datatype}" for layer, datatype in stray) + ", which are no layers of the kit")
    total = sum(expected_fill.values())
    result("fill", not problems and total > 0,
           f"{total} fill shapes on the kit's fill layers, as in the database" if not problems and total
           else ", ".join(problems) or "no fill in the database")

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

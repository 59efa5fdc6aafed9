#!/usr/bin/env python3
"""Abstract view of a block against its own plan: the outline and core of its layout configuration,
the pins of its pin list, the supply taps and the obstructions.

    check_abstract.py --lef LEF --config CONFIG.mk --pins PINS.tsv --macro NAME --tap-reach UM
        --layers LAYER,... --chip-layer LAYER
"""
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SIDES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
RAILS = {"VDD": "power", "VSS": "ground"}
SHARES = ((1, "one sixth"), (3, "one half"), (5, "five sixths"))

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def stop(text):
    print(f"MISS {text}")
    print("ABSTRACT FAIL: the check could not run")
    sys.exit(1)


def config_box(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    found = re.findall(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*?)\s*$", text, re.M)
    if len(found) != 1:
        stop(f"{path}: {len(found)} settings of {name}")
    values = found[0].split()
    if len(values) != 4 or not all(re.fullmatch(NUMBER, value) for value in values):
        stop(f"{path}: {name} = {found[0]} is not four numbers")
    return [float(value) for value in values]


def read_plan(path):
    plan = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line.startswith("port\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[6] not in SIDES or \
                not all(re.fullmatch(NUMBER, value) for value in fields[2:6]):
            stop(f"{path}: unparsed line {number}: {line}")
        port, layer, x, y, width, height, side = fields
        if port in plan:
            stop(f"{path}: {port} is listed twice")
        plan[port] = (layer, [float(x), float(y), float(width), float(height)], SIDES[side])
    if not plan:
        stop(f"{path}: no pins")
    return plan


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    lef = {"macros": [], "dbu": None, "class": None, "foreign": None, "origin": None, "size": None,
           "pins": {}, "obs": []}
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        rect = re.fullmatch(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;", line)
        layer_line = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
        if state == "top":
            if re.fullmatch(r"(VERSION|BUSBITCHARS|DIVIDERCHAR)\s+.*;", line) or line == "END LIBRARY":
                continue
            if line == "UNITS":
                state = "units"
                continue
            match = re.fullmatch(r"MACRO\s+(\S+)", line)
            if match:
                lef["macros"].append(match.group(1))
                state = "macro"
                continue
        elif state == "units":
            match = re.fullmatch(r"DATABASE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                lef["dbu"] = int(match.group(1))
                continue
            if line == "END UNITS":
                state = "top"
                continue
        elif state == "macro":
            match = re.fullmatch(r"(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE)\s+(.*?)\s*;", line)
            if match:
                lef[match.group(1).lower()] = match.group(2)
                continue
            match = re.fullmatch(r"PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
                if pin in lef["pins"]:
                    miss(f"pin {pin} stands twice in the abstract (line {number})")
                lef["pins"][pin] = {"direction": None, "use": "signal", "shapes": []}
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                layer = None
                continue
            if line == f"END {lef['macros'][-1]}":
                state = "top"
                continue
        elif state == "pin":
            match = re.fullmatch(r"(DIRECTION|USE)\s+(\S+)\s*;", line)
            if match:
                lef["pins"][pin][match.group(1).lower()] = match.group(2).lower()
                continue
            if re.fullmatch(r"(SHAPE|ANTENNA\w+)\s+.*;", line):
                continue
            if line == "PORT":
                state = "port"
                layer = None
                continue
            if line == f"END {pin}":
                state = "macro"
                continue
        elif state == "port":
            if layer_line:
                layer = layer_line.group(1)
                continue
            if rect and layer is not None:
                lef["pins"][pin]["shapes"].append((layer, [float(value) for value in rect.groups()]))
                continue
            if line == "END":
                state = "pin"
                continue
        elif state == "obs":
            if layer_line:
                layer = layer_line.group(1)
                continue
            if rect and layer is not None:
                lef["obs"].append((layer, [float(value) for value in rect.groups()]))
                continue
            if line == "END":
                state = "macro"
                continue
        miss(f"unparsed line {number} of {path}: {raw.strip()}")
    if state != "top":
        miss(f"{path} ends inside a {state} section")
    return lef


def covered(box, rects):
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area / ((x1 - x0) * (y1 - y0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True, help="layout configuration with DIE_AREA and CORE_AREA")
    parser.add_argument("--pins", required=True, help="pin list: port, layer, centre, size and side of every signal pin")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tap-reach", type=float, required=True,
                        help="um from a share of the width within which each rail's tap must stand")
    parser.add_argument("--layers", required=True, help="layers that the obstructions must cover over the core")
    parser.add_argument("--chip-layer", required=True, help="layer that belongs to the chip")
    args = parser.parse_args()

    die = config_box(args.config, "DIE_AREA")
    core = config_box(args.config, "CORE_AREA")
    plan = read_plan(args.pins)
    lef = read_lef(args.lef)
    if lef["dbu"] is None:
        stop(f"{args.lef}: no DATABASE MICRONS")
    if lef["macros"] != [args.macro]:
        stop(f"{args.lef}: macros {lef['macros']}, expected {args.macro} alone")
    dbu = lef["dbu"]

    def units(box):
        return tuple(round(value * dbu) for value in box)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    outline = units([0, 0, width, height])
    if lef["class"] != "BLOCK":
        miss(f"CLASS {lef['class']}, expected BLOCK")
    if lef["foreign"] is not None and lef["foreign"].split()[0] != args.macro:
        miss(f"FOREIGN {lef['foreign']} does not name {args.macro}")
    origin = lef["origin"].split() if lef["origin"] else ["0", "0"]
    if units([float(value) for value in origin]) != units([-die[0], -die[1]]):
        miss(f"ORIGIN {' '.join(origin)} does not put the die's corner {die[0]:g}, {die[1]:g} at 0, 0")
    size = re.fullmatch(rf"({NUMBER})\s+BY\s+({NUMBER})", lef["size"] or "")
    if size is None:
        miss(f"SIZE {lef['size']} is not read")
    elif units([float(size.group(1)), float(size.group(2))]) != outline[2:]:
        miss(f"SIZE {size.group(1)} BY {size.group(2)} is not the die of DIE_AREA, {width:.2f} BY {height:.2f}")
    else:
        print(f"outline: SIZE {size.group(1)} BY {size.group(2)} equals DIE_AREA")

    def edges(box):
        x0, y0, x1, y1 = units(box)
        found = []
        if x0 == outline[0]:
            found.append("west")
        if x1 == outline[2]:
            found.append("east")
        if y0 == outline[1]:
            found.append("south")
        if y1 == outline[3]:
            found.append("north")
        return found

    # signal pins against the pin list
    placed = 0
    for port, (layer, (x, y, pin_width, pin_height), side) in sorted(plan.items()):
        if port not in lef["pins"]:
            miss(f"{port} of the pin list is not in the abstract")
            continue
        pin = lef["pins"][port]
        if pin["use"] not in ("signal", "clock"):
            miss(f"{port}: USE {pin['use']}, the pin list holds signal pins")
        planned = units([x - pin_width / 2 - die[0], y - pin_height / 2 - die[1],
                         x + pin_width / 2 - die[0], y + pin_height / 2 - die[1]])
        shapes = pin["shapes"]
        if len(shapes) != 1:
            miss(f"{port}: {len(shapes)} shapes, the plan gives one")
        good = len(shapes) == 1
        for shape_layer, box in shapes:
            where = edges(box)
            if shape_layer != layer:
                miss(f"{port}: shape on {shape_layer}, the plan gives {layer}")
                good = False
            if where != [side]:
                miss(f"{port}: on the {' and '.join(where) or 'no'} edge, the plan gives {side}")
                good = False
            elif units(box) != planned:
                shift = max(abs(a - b) for a, b in zip(units(box), planned)) / dbu
                miss(f"{port}: box {' '.join(f'{value:g}' for value in box)} stands up to {shift:.3f} um from the plan's")
                good = False
        placed += good
    for port in sorted(lef["pins"]):
        if port not in plan and port not in RAILS:
            miss(f"{port} of the abstract is not on the pin list")
    print(f"pins: {placed} of the {len(plan)} on the pin list on their side, layer and box")

    # supply taps: on the nearest strap to each share of the width, through both the north and the south edge
    taps = {}
    for rail, use in RAILS.items():
        if rail not in lef["pins"]:
            miss(f"no {rail} pin in the abstract")
            continue
        pin = lef["pins"][rail]
        if pin["use"] != use:
            miss(f"{rail}: USE {pin['use']}, expected {use}")
        shapes = pin["shapes"]
        for shape_layer, box in shapes:
            if shape_layer != "TopMetal1":
                miss(f"{rail}: shape on {shape_layer}, the taps stand on TopMetal1")
        sides = {"north": [], "south": []}
        for shape_layer, box in shapes:
            where = edges(box)
            if where in (["north"], ["south"]):
                sides[where[0]].append(units(box)[0::2])
            else:
                miss(f"{rail}: shape {' '.join(f'{value:g}' for value in box)} on the {' and '.join(where) or 'no'} edge")
        if len(shapes) != 6 or len(sides["north"]) != 3 or len(sides["south"]) != 3:
            miss(f"{rail}: {len(shapes)} shapes, {len(sides['north'])} north and {len(sides['south'])} south, "
                 f"expected 6 taps, 3 and 3")
        for lone in sorted(set(sides["north"]) ^ set(sides["south"])):
            miss(f"{rail}: the tap at x {lone[0] / dbu:g} to {lone[1] / dbu:g} um stands on one edge only")
        pairs = sorted(set(sides["north"]) & set(sides["south"]))
        centres = []
        for share, name in SHARES:
            target = share * width / 6
            near = [pair for pair in pairs if abs((pair[0] + pair[1]) / 2 / dbu - target) <= args.tap_reach]
            if len(near) != 1:
                miss(f"{rail}: {len(near)} taps within {args.tap_reach:g} um of {target:.2f} um ({name} of the width)")
            else:
                centres.append((near[0][0] + near[0][1]) / 2 / dbu)
        taps[rail] = [(shape_layer, units(box)) for shape_layer, box in shapes]
        if len(centres) == 3 and len(shapes) == 6:
            print(f"supply: {rail} has 6 taps on TopMetal1, north and south at x "
                  f"{', '.join(f'{centre:.2f}' for centre in centres)} um")
    for layer, (a0, b0, a1, b1) in taps.get("VDD", []):
        for other, (c0, d0, c1, d1) in taps.get("VSS", []):
            if layer == other and a0 < c1 and c0 < a1 and b0 < d1 and d0 < b1:
                miss(f"VDD and VSS taps overlap at x {max(a0, c0) / dbu:g} um on {layer}")

    # the chip's layer stays free
    for name, pin in sorted(lef["pins"].items()):
        for shape_layer, box in pin["shapes"]:
            if shape_layer == args.chip_layer:
                miss(f"{name} has a shape on {args.chip_layer}")
    for layer, box in lef["obs"]:
        if layer == args.chip_layer:
            miss(f"obstruction on {args.chip_layer} at {' '.join(f'{value:g}' for value in box)}, a layer of the chip")

    # obstructions over the core
    core_box = [core[0] - die[0], core[1] - die[1], core[2] - die[0], core[3] - die[1]]
    for layer in args.layers.split(","):
        rects = [box for obs_layer, box in lef["obs"] if obs_layer == layer]
        if not rects:
            miss(f"no obstruction on {layer}")
            continue
        share = covered(core_box, rects)
        if share < 1.0 - 1e-9:
            miss(f"obstructions on {layer} cover {100 * share:.1f}% of the core")
        else:
            print(f"obstructions: {layer} over the whole core")
    others = sorted({layer for layer, box in lef["obs"]} - set(args.layers.split(",")) - {args.chip_layer})
    if others:
        print(f"obstructions also on {', '.join(others)}")

    if misses:
        print(f"ABSTRACT FAIL: {len(misses)} misses")
        return 1
    print(f"ABSTRACT PASS: {len(lef['pins'])} pins, {len(plan)} of them from the pin list")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Supply pins of a final DEF against those of the DEF that the chip already holds.

    check_supply_pins.py START.def FINAL.def

Every PORT of the special nets VDD and VSS (layer, shape and place) must be the same in
both, in die coordinates. Prints SUPPLY PINS PASS or FAIL; a DEF without both nets'
pins fails.
"""
import re
import sys

NETS = ("VDD", "VSS")


def supply_pins(path):
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        sys.exit(f"{path}: no PINS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = {}
    for entry in re.split(r"\n\s*(?=- )", section.group(1).strip()):
        name = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if name is None or name.group(2) not in NETS:
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(ports) != entry.count("+ PORT"):
            sys.exit(f"{path}: pin {name.group(1)} has {entry.count('+ PORT')} ports, {len(ports)} read")
        shapes = set()
        for layer, x0, y0, x1, y1, x, y, orient in ports:
            if orient != "N":
                sys.exit(f"{path}: pin {name.group(1)} has a port in orientation {orient}")
            shapes.add((layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1)))
        pins.setdefault(name.group(2), set()).update(shapes)
    for net in NETS:
        if not pins.get(net):
            sys.exit(f"{path}: no pins on {net}")
    return int(units.group(1)), pins


def main(start_path, final_path):
    start_units, start = supply_pins(start_path)
    final_units, final = supply_pins(final_path)
    if start_units != final_units:
        sys.exit(f"database units differ: {start_units} and {final_units}")
    failed = False
    for net in NETS:
        for shape in sorted(start[net] - final[net]):
            print(f"{net}: {shape[0]} ({shape[1]} {shape[2]}) ({shape[3]} {shape[4]}) of the start is missing")
            failed = True
        for shape in sorted(final[net] - start[net]):
            print(f"{net}: {shape[0]} ({shape[1]} {shape[2]}) ({shape[3]} {shape[4]}) is not in the start")
            failed = True
        print(f"{net}: {len(final[net])} pins, {len(start[net])} in the start")
    print("SUPPLY PINS FAIL" if failed else "SUPPLY PINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))

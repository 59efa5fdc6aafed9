#!/usr/bin/env python3
"""Outline and pins of two abstract views of the block.

    compare_lef.py BEFORE.lef AFTER.lef

The macro's size, class and origin, and each pin's direction, use and port shapes, must
be the same in both. Antenna figures and obstructions are printed as a count of
changed lines only, because they follow the layout inside. Prints LEF PINS EQUAL or
LEF PINS DIFFER; a file without a macro or pins fails.
"""
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    head = {key: re.search(rf"^\s*{key} (.*?) ;", body, re.M) for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE")}
    head = {key: match.group(1) if match else None for key, match in head.items()}
    pins = {}
    antenna = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = [line for line in lines if not line.startswith("ANTENNA")]
        antenna[pin.group(1)] = [line for line in lines if line.startswith("ANTENNA")]
    obstructions = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    if not pins:
        sys.exit(f"{path}: no pins")
    return head, pins, antenna, obstructions.group(1).splitlines() if obstructions else []


def main(before_path, after_path):
    before_head, before_pins, before_antenna, before_obs = read(before_path)
    after_head, after_pins, after_antenna, after_obs = read(after_path)
    differ = False
    for key in before_head:
        if before_head[key] != after_head[key]:
            print(f"{key}: {before_head[key]} before, {after_head[key]} after")
            differ = True
        else:
            print(f"{key}: {after_head[key]}")
    for name in sorted(set(before_pins) | set(after_pins)):
        if name not in after_pins or name not in before_pins:
            print(f"pin {name}: only {'before' if name in before_pins else 'after'}")
            differ = True
        elif before_pins[name] != after_pins[name]:
            print(f"pin {name}: shape or direction differs")
            differ = True
    changed = sum(1 for name in before_antenna if before_antenna[name] != after_antenna.get(name))
    print(f"{len(after_pins)} pins, {len(before_pins)} before; antenna figures changed on {changed} pins; "
          f"obstruction lines {len(before_obs)} before, {len(after_obs)} after")
    print("LEF PINS DIFFER" if differ else "LEF PINS EQUAL")
    return 1 if differ else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))

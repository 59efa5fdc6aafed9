#!/usr/bin/env python3
"""Write a copy of a placed DEF with one bank turned the other way, so that its pins face away from its channel.
The bank's name may carry the derivative's top instance as a prefix (u_core.gen_bank[3]...).

The floorplan check must reject the copy. Usage: flip_macro.py PLACED.def BAD.def [BANK]
"""
import re
import sys

TURNED = {"E": "W", "W": "E", "FE": "FW", "FW": "FE"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    bank = sys.argv[3] if len(sys.argv) > 3 else "3"
    pattern = re.compile(
        r"^(\s*- (?:\w+\.)?gen_bank\\\[" + bank + r"\\\]\.u_bank_if\.u_sram\.u_macro RM_\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)(.*)$"
    )
    turned = 0
    with open(source) as text:
        lines = text.readlines()
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = match.group(1) + TURNED[match.group(2)] + match.group(3) + "\n"
            turned += 1
    if turned != 1:
        sys.exit(f"flip_macro: found {turned} entries for bank {bank} in {source}")
    with open(target, "w") as text:
        text.writelines(lines)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write faulty copies of a block's abstract, each of which the abstract check must reject.

Usage: abstract_faults.py LEF OUT. OUT gets one LEF a fault and faults.tsv, which names each fault
and the miss that the check must print for it. The fault missing_file writes no LEF.
"""
import os
import re
import sys

STRAP_PITCH = 37.8


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"abstract_faults: no pin {name}")
    return match


def replace_pin(text, name, change):
    match = pin_block(text, name)
    changed = change(match.group(0))
    if changed == match.group(0):
        sys.exit(f"abstract_faults: pin {name} unchanged")
    return text[:match.start()] + changed + text[match.end():]


def rects(block, change):
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                  lambda m: "RECT  " + " ".join(f"{value:g}" for value in change(*map(float, m.groups()))) + " ;", block)


def ports(block):
    return list(re.finditer(r"^    PORT\n.*?^    END\n", block, re.M | re.S))


def obs_layer(text, layer, change):
    match = re.search(rf"^(    LAYER {layer} ;\n)(     RECT .*?;\n)", text, re.M)
    if match is None:
        sys.exit(f"abstract_faults: no obstruction on {layer}")
    return text[:match.start()] + change(match.group(1), match.group(2)) + text[match.end():]


def main():
    source, out = sys.argv[1], sys.argv[2]
    text = open(source).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if size is None:
        sys.exit(f"abstract_faults: no SIZE in {source}")
    width, height = float(size.group(1)), float(size.group(2))
    faults = {}

    # signal pins
    faults["pin_side"] = (replace_pin(text, "in_valid", lambda block: rects(
        block, lambda x0, y0, x1, y1: (width - (x1 - x0), y0, width, y1))),
        "in_valid: on the east edge, the plan gives west")
    faults["pin_layer"] = (replace_pin(text, "tdi", lambda block: block.replace("LAYER Metal2 ;", "LAYER Metal3 ;")),
                           "tdi: shape on Metal3, the plan gives Metal2")
    faults["pin_shifted"] = (replace_pin(text, "scan_in[3]", lambda block: rects(
        block, lambda x0, y0, x1, y1: (x0 + 10, y0, x1 + 10, y1))),
        "stands up to 10.000 um from the plan's")
    faults["pin_missing"] = (text.replace(pin_block(text, "out_valid").group(0), ""),
                             "out_valid of the pin list is not in the abstract")
    clk = pin_block(text, "clk").group(0)
    spare = clk.replace("PIN clk", "PIN clk_spare").replace("END clk", "END clk_spare")
    faults["pin_extra"] = (text.replace(clk, clk + spare), "clk_spare of the abstract is not on the pin list")

    # supply taps
    def drop_last_port(block):
        last = ports(block)[-1]
        return block[:last.start()] + block[last.end():]
    faults["tap_missing"] = (replace_pin(text, "VDD", drop_last_port), "VDD: 5 shapes")

    def raise_last_port(block):
        last = ports(block)[-1]
        return block[:last.start()] + last.group(0).replace("LAYER TopMetal1", "LAYER TopMetal2") + block[last.end():]
    faults["tap_topmetal2"] = (replace_pin(text, "VSS", raise_last_port), "VSS has a shape on TopMetal2")

    # the middle pair of VDD two strap pitches east, out of reach of half the width
    def move_middle(block):
        middle = [port for port in ports(block)
                  if abs(float(re.search(r"RECT\s+(\S+)", port.group(0)).group(1)) - width / 2) < STRAP_PITCH]
        if len(middle) != 2:
            sys.exit(f"abstract_faults: {len(middle)} VDD taps near half the width")
        for port in reversed(middle):
            moved = rects(port.group(0), lambda x0, y0, x1, y1: (x0 + 2 * STRAP_PITCH, y0, x1 + 2 * STRAP_PITCH, y1))
            block = block[:port.start()] + moved + block[port.end():]
        return block
    faults["tap_moved"] = (replace_pin(text, "VDD", move_middle), "VDD: 0 taps within 18.9 um of")

    # obstructions
    faults["obs_topmetal2"] = (obs_layer(text, "TopMetal1", lambda layer, rect: layer + rect + layer.replace(
        "TopMetal1", "TopMetal2") + rect), "obstruction on TopMetal2 at")
    faults["obs_missing"] = (obs_layer(text, "Metal4", lambda layer, rect: ""), "no obstruction on Metal4")
    faults["obs_partial"] = (obs_layer(text, "Metal2", lambda layer, rect: layer + rects(
        rect, lambda x0, y0, x1, y1: (x0, y0, x0 + (x1 - x0) / 2, y1))), "obstructions on Metal2 cover 50.")

    # outline and syntax
    faults["outline"] = (text.replace(size.group(0), f"  SIZE {width + 10:g} BY {height:g} ;"),
                         "is not the die of DIE_AREA")
    faults["unparsed"] = (replace_pin(text, "clk", lambda block: block.replace(
        "      LAYER Metal3 ;\n", "      LAYER Metal3 ;\n        POLYGON 0 0 1 0 1 1 ;\n", 1)), "unparsed line")

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "faults.tsv"), "w") as table:
        for name, (faulty, expected) in faults.items():
            if faulty == text:
                sys.exit(f"abstract_faults: {name} left the abstract unchanged")
            open(os.path.join(out, f"{name}.lef"), "w").write(faulty)
            table.write(f"{name}\t{expected}\n")
        table.write("missing_file\tcannot read\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main()

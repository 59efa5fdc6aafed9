#!/usr/bin/env python3
# The hand-off netlist connects VDD and VSS on every cell (and VDDARRAY! on each SRAM), and its decap
# cells have no other pin, while the kit's models have no supply ports. Each model named is therefore
# copied to OUT with the supply pins that the netlist connects added as unused inouts, and the netlist
# itself is read as it stands.

import argparse
import os
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def supply_pins(netlist, top):
    text = strip_comments(open(netlist).read())
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"supply_ports: no module {top} in {netlist}")
    body = module.group(1)
    supplies = set()
    for names in re.findall(r"\binout\s+([^;]*);", body):
        supplies.update(name.strip() for name in names.split(",") if name.strip())

    pins = {}
    statement = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(" + IDENTIFIER + r")?\s*\)")
    for master, _, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        for pin, net in connection.findall(connections):
            if net.strip() in supplies:
                pins.setdefault(master, set()).add(pin.strip())
    return supplies, pins


def add_ports(text, pins, path):
    out = []
    done = set()
    position = 0
    header = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")")
    for match in header.finditer(text):
        name = match.group(1)
        if name not in pins:
            continue
        end = text.find(";", match.end())
        close = text.rfind(")", match.end(), end)
        open_ = text.find("(", match.end(), end)
        if end < 0 or close < 0 or open_ < 0:
            sys.exit(f"supply_ports: cannot read the header of {name} in {path}")
        port_list = text[open_ + 1:close]
        ansi = re.search(r"\b(input|output|inout)\b", port_list) is not None
        names = sorted(pins[name])
        if ansi:
            added = ", ".join(f"inout wire {pin} " for pin in names)
        else:
            added = ", ".join(f"{pin} " for pin in names)
        separator = ", " if port_list.strip() else ""
        out.append(text[position:close] + separator + added + text[close:end + 1])
        if not ansi:
            out.append("".join(f"\n  inout {pin} ;" for pin in names))
        position = end + 1
        done.add(name)
    out.append(text[position:])
    return "".join(out), done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="popa_rcr")
    parser.add_argument("--list", required=True, help="file list of the models to use, one a line")
    args = parser.parse_args()

    supplies, pins = supply_pins(args.netlist, args.top)
    os.makedirs(args.out, exist_ok=True)
    found = set()
    used = []
    for path in args.models:
        text = open(path).read()
        if pins:
            text, done = add_ports(text, pins, path)
            found |= done
            copy = os.path.join(args.out, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(text)
            used.append(copy)
        else:
            used.append(path)

    # a master with supply pins but no model would fail elaboration, but say which one here
    missing = sorted(set(pins) - found)
    if missing:
        sys.exit(f"supply_ports: no model for {', '.join(missing)}")
    with open(args.list, "w") as handle:
        handle.write("".join(f"{path}\n" for path in used))
    if pins:
        counts = {}
        for master in pins:
            key = " ".join(sorted(pins[master]))
            counts[key] = counts.get(key, 0) + 1
        summary = "; ".join(f"{key} on {count} masters" for key, count in sorted(counts.items()))
        print(f"supply_ports: supplies {' '.join(sorted(supplies))}: {summary}")
    else:
        print("supply_ports: the netlist connects no supply pins, models used as they stand")


if __name__ == "__main__":
    main()

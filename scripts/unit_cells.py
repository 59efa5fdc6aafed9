#!/usr/bin/env python3
"""Cell count of a flat netlist by unit, from the first part of each instance name."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIBERTY_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", re.S)


def output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = outputs.setdefault(cell, set())
            for pin, direction in LIBERTY_PIN.findall(text[start:end]):
                if direction == "output":
                    pins.add(re.sub(r"\[.*", "", pin))
    return outputs


def unit_of(name, core):
    name = name.lstrip("\\")
    if core and name.startswith(core):
        name = name[len(core):]
    if "." not in name:
        return None
    unit = name.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "", unit) if unit.startswith("gen_bank") else unit


def count_units(path, top, core, outputs):
    text = open(path).read()
    body = text[text.index("module " + top):]

    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in outputs:
            sys.exit(f"unit_cells.py: {cell} of {name} is in no Liberty file given")
        cells[name] = cell
        for pin, net in CONNECTION.findall(pins):
            net = re.sub(r"\s+", "", net)
            if not net:
                continue
            if pin in outputs[cell]:
                drivers[net] = name
            else:
                loads[net].append(name)

    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, readers in loads.items():
        if net in drivers:
            for reader in readers:
                fanout[drivers[net]].add(reader)
                fanin[reader].add(drivers[net])

    units = {name: unit_of(name, core) for name in cells}

    # a made-up gate belongs to the unit that it feeds, else to the one that feeds it
    def search(start, edges):
        seen = {start}
        frontier = [start]
        while frontier:
            found = collections.Counter(units[name] for name in frontier if units[name])
            # ties go to the first name, so that the count repeats
            if found:
                return min(found.items(), key=lambda item: (-item[1], item[0]))[0]
            frontier = [other for name in frontier for other in edges[name] if other not in seen]
            seen.update(frontier)
        return None

    attributed = {}
    for name, unit in units.items():
        attributed[name] = unit or search(name, fanout) or search(name, fanin) or "top"

    count = collections.Counter()
    registers = collections.Counter()
    for name, cell in cells.items():
        unit = attributed[name]
        count[unit] += 1
        if re.match(r"sg13g2_s?df|sg13g2_dl", cell):
            registers[unit] += 1
    return count, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--top", default="popa_rcr")
    parser.add_argument("--core", default="", help="prefix of the units' names, such as u_core.")
    parser.add_argument("--compare", metavar="NETLIST", help="a netlist of popa_rcr, counted beside it")
    parser.add_argument("--plan", type=int, help="the planned cell count")
    parser.add_argument("--limit", type=int, help="the cell count of the limits")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lib)
    count, registers = count_units(arguments.netlist, arguments.top, arguments.core, outputs)
    if arguments.compare:
        other, _ = count_units(arguments.compare, "popa_rcr", "", outputs)

    header = f"{'unit':<16}{'cells':>8}{'registers':>11}"
    if arguments.compare:
        header += f"{'popa_rcr':>10}{'change':>9}"
    print(header)
    for unit in sorted(set(count) | set(other if arguments.compare else {}), key=lambda item: -count[item]):
        line = f"{unit:<16}{count[unit]:>8}{registers[unit]:>11}"
        if arguments.compare:
            line += f"{other[unit]:>10}{count[unit] - other[unit]:>+9}"
        print(line)
    total = sum(count.values())
    line = f"{'total':<16}{total:>8}{sum(registers.values()):>11}"
    if arguments.compare:
        line += f"{sum(other.values()):>10}{total - sum(other.values()):>+9}"
    print(line)
    if arguments.plan:
        print(f"{total} cells against the plan's {arguments.plan} ({100.0 * total / arguments.plan:.1f}%)")
    if arguments.limit:
        print(f"{total} cells against the limit's {arguments.limit} ({100.0 * total / arguments.limit:.1f}%)")


if __name__ == "__main__":
    main()

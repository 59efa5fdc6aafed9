#!/usr/bin/env python3
"""Arcs of two timing views of the block, side by side.

    compare_liberty.py BEFORE.lib AFTER.lib [--top N]

For every pin, related pin, timing type and table, the value at the first index
(the fastest edge and the least load) is given before and after, and the arcs that
moved most are listed first. A pin or arc in one view only is listed too. A view
without pins or arcs stops the script with exit status 1.
"""
import argparse
import re
import sys


def arcs(path):
    text = open(path).read()
    found = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.M))
    if not pins:
        sys.exit(f"{path}: no pins")
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\(\"([^\"]+)\"", group):
                first = float(table.group(3).split(",")[0])
                key = (pin.group(1), related.group(1) if related else "-", kind.group(1) if kind else "combinational",
                       table.group(1))
                found[key] = first
    if not found:
        sys.exit(f"{path}: no timing arcs")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=20)
    options = parser.parse_args()
    before = arcs(options.before)
    after = arcs(options.after)
    only = sorted(set(before) ^ set(after))
    for key in only:
        print("only in", "before" if key in before else "after", " ".join(key))
    common = sorted(set(before) & set(after), key=lambda key: -abs(after[key] - before[key]))
    print(f"{len(common)} arcs in both views, {len(only)} in one only")
    print("pin related timing_type table before after change")
    for key in common[:options.top]:
        print(" ".join(key), f"{before[key]:.4f} {after[key]:.4f} {after[key] - before[key]:+.4f}")
    return 1 if only else 0


if __name__ == "__main__":
    sys.exit(main())

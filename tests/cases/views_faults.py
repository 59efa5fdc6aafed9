#!/usr/bin/env python3
"""Write faulty copies of the hand-off views, each of which the views check must reject.

Usage: views_faults.py VIEWS OUT. OUT/lef gets a LEF with in_valid moved 10 um along the west edge
and scan_in[3] removed; OUT/lib gets a slow Liberty without the setup arc of in_start and a fast
Liberty whose out_valid leaves 7 ns later.
"""
import os
import re
import shutil
import sys


def copy_views(views, target):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(views):
        if name.endswith((".lef", ".lib", "_arrival.txt")):
            shutil.copy(os.path.join(views, name), target)


def replace_once(text, pattern, replacement, what, flags=re.S):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"views_faults: {what} not found")
    return changed


def main():
    views, out = sys.argv[1], sys.argv[2]

    lef_dir = os.path.join(out, "lef")
    copy_views(views, lef_dir)
    path = os.path.join(lef_dir, "popa_rcr.lef")
    text = open(path).read()
    text = replace_once(text, r"(  PIN in_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                        lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 10:.3f} {m.group(4)} {float(m.group(5)) + 10:.3f}",
                        "pin in_valid")
    text = replace_once(text, r"  PIN scan_in\[3\]\n.*?  END scan_in\[3\]\n", "", "pin scan_in[3]")
    open(path, "w").write(text)

    lib_dir = os.path.join(out, "lib")
    copy_views(views, lib_dir)
    path = os.path.join(lib_dir, "popa_rcr_slow.lib")
    text = open(path).read()
    start = text.index('pin("in_start")')
    end = text.index("\n    pin(", start + 1)
    body = replace_once(text[start:end], r"\n      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : setup_rising;.*?\n      \}\n",
                        "\n", "setup arc of in_start")
    open(path, "w").write(text[:start] + body + text[end:])

    path = os.path.join(lib_dir, "popa_rcr_fast.lib")
    text = open(path).read()
    start = text.index('pin("out_valid")')
    end = text.index("\n    pin(", start + 1)
    body = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\n values\()(.*?)(\);)",
                  lambda m: m.group(1) + re.sub(r"\d+\.\d+", lambda v: f"{float(v.group(0)) + 7.0:.5f}", m.group(2)) + m.group(3),
                  text[start:end], flags=re.S)
    if body == text[start:end]:
        sys.exit("views_faults: no clock-to-output table of out_valid")
    open(path, "w").write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()

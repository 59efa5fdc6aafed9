#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# the metal stack and its vias, left out with every datatype they carry
METAL_STACK = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49),
               ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126),
               ("TopVia2", 133), ("TopMetal2", 134)]
POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
SHOWN_DIFFERENCES = 5


class Miss(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise Miss(f"bad arguments: {message}")


def kit_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip().split("@")[0]
        if name and "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


def check_stack(names):
    print("base layers: metal stack left out, against the kit's layer properties")
    problems = []
    for name, number in METAL_STACK:
        drawing = sorted(key for key, value in names.items() if value == f"{name}.drawing")
        others = sorted({value.split(".")[0] for key, value in names.items() if key[0] == number} - {name})
        datatypes = sorted(key[1] for key in names if key[0] == number)
        kit = ", ".join(f"{layer}/{datatype}" for layer, datatype in drawing) or "none"
        agrees = drawing == [(number, 0)] and not others
        print(f"  {name:<10} {number:>4}   kit {name + '.drawing':<18} {kit:<8} datatypes "
              f"{' '.join(map(str, datatypes)):<40} {'agrees' if agrees else 'DIFFERS'}"
              + (f" (also {' '.join(others)})" if others else ""))
        if not agrees:
            problems.append(name)
    if problems:
        raise Miss(f"the kit's layer numbers differ for {' '.join(problems)}")


def read_layout(path, top_name, label):
    if not path:
        raise Miss(f"no {label} GDS was given")
    if not os.path.isfile(path):
        raise Miss(f"{label} GDS {path} does not exist")
    layout = db.Layout()
    started = time.time()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Miss(f"{label} GDS {path} cannot be read: {str(error).splitlines()[0]}")
    tops = sorted(cell.name for cell in layout.top_cells())
    print(f"base layers: {label} {path}, read in {time.time() - started:.0f} s, dbu {layout.dbu:g} um, "
          f"{layout.cells()} cells, top cells {' '.join(tops) or 'none'}", flush=True)
    top = layout.cell(top_name)
    if top is None:
        raise Miss(f"{label} GDS has no cell {top_name}")
    if top_name not in tops:
        raise Miss(f"{label} GDS holds {top_name} as a child of another cell, not as a top cell")
    return layout, top


def occurrences(layout, top):
    # flat count of every cell below the top, arrays included
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def layer_contents(layout, counts, left_out):
    # flat polygon count, flat text count and text strings of every layer with shapes below the top
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in left_out:
            continue
        polygons = 0
        texts = collections.Counter()
        for cell_index, count in counts.items():
            shapes = layout.cell(cell_index).shapes(index)
            if shapes.is_empty():
                continue
            polygons += count * sum(1 for _ in shapes.each(POLYGONS))
            for shape in shapes.each(db.Shapes.STexts):
                texts[shape.text_string] += count
        if polygons or texts:
            contents[(info.layer, info.datatype)] = (index, polygons, texts)
    return contents


def xor_layer(start, final, key, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = min(start["layout"].dbu, final["layout"].dbu)
    empty = db.Region()
    for name, side in (("a", start), ("b", final)):
        if key in side["contents"]:
            processor.input(name, side["layout"], side["top"].cell_index(), side["contents"][key][0])
        else:
            processor.input(name, empty)
    difference = db.Region()
    processor.output("x", difference)
    script = "_output(x, a ^ b)"

    # Texts carry no area, so each one stands as a box of 2 dbu at its origin and is compared like a shape.
    text_sides = []
    for side in (start, final):
        entry = side["contents"].get(key)
        if entry and entry[2]:
            text_sides.append(db.Texts(side["top"].begin_shapes_rec(entry[0]), side["store"]))
        else:
            text_sides.append(db.Texts())
    text_difference = db.Region()
    if any(not texts.is_empty() for texts in text_sides):
        processor.input("ta", text_sides[0])
        processor.input("tb", text_sides[1])
        processor.output("tx", text_difference)
        script += "; _output(tx, ta.polygons(1) ^ tb.polygons(1))"
    processor.queue(script)
    processor.execute(f"xor {key[0]}/{key[1]}")

    # tiles cut the differences, so they are merged again before counting
    difference.merge()
    text_difference.merge()
    return difference, text_difference, processor.dbu


def main():
    parser = Parser(description="XOR of every layer below Metal1 of two GDS files")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--kit-layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                                             "klayout", "tech", "sg13g2.lyp"))
    arguments = parser.parse_args()
    started = time.time()

    if not os.path.isfile(arguments.kit_layers):
        raise Miss(f"the kit's layer properties {arguments.kit_layers} do not exist")
    names = kit_layer_names(arguments.kit_layers)
    check_stack(names)
    stack = {number for _, number in METAL_STACK}

    sides = []
    for label, path in (("start", arguments.start), ("final", arguments.final)):
        layout, top = read_layout(path, arguments.top, label)
        contents = layer_contents(layout, occurrences(layout, top), stack)
        sides.append({"layout": layout, "top": top, "contents": contents, "store": db.DeepShapeStore()})
    start, final = sides

    # layer set below Metal1
    keys = sorted(set(start["contents"]) | set(final["contents"]))
    problems = []
    for label, side, other in (("start", start, final), ("final", final, start)):
        alone = [key for key in keys if key in side["contents"] and key not in other["contents"]]
        if alone:
            problems.append(f"only in {label}: " + " ".join(f"{layer}/{datatype}" for layer, datatype in alone))
    print("base layers: compared " + " ".join(f"{layer}/{datatype}" for layer, datatype in keys), flush=True)

    print(f"{'layer':<8} {'kit name':<20} {'start':>12} {'final':>12} {'xor':>6} {'xor um2':>12} {'time':>6}  verdict")
    failed = []
    for key in keys:
        layer_started = time.time()
        difference, text_difference, dbu = xor_layer(start, final, key, arguments.threads, arguments.tile)
        counts = [side["contents"].get(key, (None, 0, collections.Counter())) for side in sides]
        verdict = []
        if not difference.is_empty():
            verdict.append("geometry differs")
        if not text_difference.is_empty():
            verdict.append(f"{text_difference.count()} text origins differ")
        if counts[0][2] != counts[1][2]:
            verdict.append("text strings differ")
        if key not in start["contents"] or key not in final["contents"]:
            verdict.append("in one file only")
        name = names.get(key, "-")
        print(f"{key[0]:>3}/{key[1]:<4} {name:<20} {counts[0][1]:>12} {counts[1][1]:>12} {difference.count():>6} "
              f"{difference.area() * dbu * dbu:>12.4f} {time.time() - layer_started:>5.0f}s  "
              f"{', '.join(verdict) or 'equal'}", flush=True)
        texts = [sum(count[2].values()) for count in counts]
        if any(texts):
            print(f"{'':<8} {'texts':<20} {texts[0]:>12} {texts[1]:>12} {text_difference.count():>6}")
        if counts[0][1] != counts[1][1] and difference.is_empty():
            print(f"{'':<8} shape counts differ, but the merged geometry is the same")
        for polygon in itertools.islice(difference.each(), SHOWN_DIFFERENCES):
            box = polygon.bbox().to_dtype(dbu)
            print(f"{'':<8} difference at ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}) um")
        if verdict:
            failed.append(f"{name} {key[0]}/{key[1]}")

    print(f"base layers: {len(keys)} layers in {time.time() - started:.0f} s, {arguments.threads} threads, "
          f"tiles of {arguments.tile:g} um")
    for problem in problems:
        print(f"base layers: {problem}")
    if failed or problems:
        raise Miss(f"{len(failed)} of {len(keys)} layers below Metal1 differ ({', '.join(failed) or 'none'})")
    if not keys:
        raise Miss("neither file holds a layer below Metal1")
    print(f"BASE LAYERS PASS: {len(keys)} of {len(keys)} layers below Metal1 equal in {arguments.final} "
          f"and {arguments.start} (top {arguments.top})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        print(f"BASE LAYERS MISS: {miss}")
    except Exception as error:
        print(f"BASE LAYERS MISS: the check stopped on {type(error).__name__}: {error}")
    sys.exit(1)

import json
import os
import sys
import time

import klayout.db as db

command, source, target, macro_prefix = sys.argv[1:5]
rules_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                          "rule_decks", "sg13g2_tech_default.json")
rules = json.load(open(rules_file))["drc_rules"]
started = time.time()

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu

# merge: the parts' fill shapes go flat into the top cell of the layout
if command == "merge":
    for part in sys.argv[5:]:
        piece = db.Layout()
        piece.read(part)
        for index in piece.layer_indexes():
            info = piece.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(piece.top_cell().shapes(index))
    layout.write(target)
    print(f"fill: {len(sys.argv) - 5} parts merged into {target}")
    sys.exit(0)
part = sys.argv[5]


def um(value):
    return int(round(value / dbu))


def note(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


# the srams' own contents are never read: their outlines keep the fill out, except on the layers they leave free
srams = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(macro_prefix)]
macro_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(macro_prefix):
        macro_outlines.insert(instance.bbox())
macro_outlines.merge()


def drawn(layer, datatype=0):
    shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
    shapes.unselect_cells(srams)
    return db.Region(shapes).merged()


# the flow hands over an unfilled layout, so fill found outside the srams is an error
if part == "feol":
    for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
        if not drawn(layer, 22).is_empty():
            sys.exit(f"fill: {source} already holds fill on layer {layer}")

# the metal fill keeps clear of the block's edge, where the chip's own shapes meet it
edge_clearance = um(2.0)
area = db.Region(top.bbox()).sized(-edge_clearance)
keep_out = db.Region()
for layer in (26, 160):
    keep_out += drawn(layer).sized(um(1.0))


def fill(region, tiles, pitch_x, pitch_y, name, footprint=None):
    # one cell per tile, placed on a grid over the region, then copied flat into the top cell; the
    # footprint (the whole pitch unless given) is what must lie inside the region
    tile = layout.create_cell(name)
    for (layer, datatype), box in tiles:
        tile.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box).to_itype(dbu))
    holder = layout.create_cell(name + "_array")
    footprint = db.DBox(*(footprint or (0.0, 0.0, pitch_x, pitch_y))).to_itype(dbu)
    holder.fill_region(region, tile.cell_index(), footprint, db.DVector(pitch_x, 0).to_itype(dbu),
                       db.DVector(0, pitch_y).to_itype(dbu), None, None, db.Vector(), None)
    counts = {}
    for (layer, datatype), _ in tiles:
        index = layout.layer(layer, datatype)
        shapes = db.Region(holder.begin_shapes_rec(index))
        top.shapes(index).insert(shapes)
        counts[f"{layer}/{datatype}"] = shapes.count()
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(tile.cell_index())
    return counts


def fill_tiles(region, layer, sizes, space, name):
    # largest tiles first, then smaller ones in what the larger left over; the largest only where two of
    # them fit side by side, because a single column of them in a narrow strip leaves more room unused
    index = layout.layer(layer, 22)
    counts = {}
    for width, height in sizes:
        before = db.Region(top.shapes(index))
        room = region
        if (width, height) == sizes[0]:
            wide = um(max(width, height) + space / 2)
            room = region.sized(-wide, 5).sized(wide, 5) & region
        fill(room, [((layer, 22), (0.0, 0.0, width, height))], width + space, height + space,
             f"{name}_{width:g}x{height:g}", (0.0, 0.0, width, height))
        placed = db.Region(top.shapes(index)) - before
        counts[f"{width:g}x{height:g}"] = placed.count()
        region = region - placed.sized(um(space))
    return counts


# Front-end fill keeps off the device layers that each cell draws, each by its own rule, and off the
# srams' outlines. Vias and other metal-only cells do not count. The cells' own Activ and GatPoly
# already give the rows about 38 %, and their tap contacts and wells leave no room for fill in them.
if part == "feol":
    device_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
    activ_spacing = {(1, 0): rules["AFil_c1"], (5, 0): rules["AFil_c"], (6, 0): rules["AFil_c"],
                     (26, 0): rules["AFil_e"], (31, 0): rules["AFil_d"], (32, 0): rules["AFil_d"],
                     (46, 21): rules["AFil_i"]}
    poly_spacing = {(1, 0): rules["GFil_d"], (5, 0): rules["GFil_d"], (6, 0): rules["GFil_d"],
                    (7, 21): rules["GFil_d"], (14, 0): rules["GFil_d"], (26, 0): rules["GFil_f"],
                    (28, 0): rules["GFil_d"], (31, 0): rules["GFil_e"], (32, 0): rules["GFil_e"]}
    margin = 0.1
    macro_spacing = max(rules["AFil_c"], rules["AFil_d"], rules["GFil_d"], rules["GFil_e"]) + margin
    masters = {}
    activ_keep_out = db.Region()
    poly_keep_out = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(macro_prefix):
            continue
        if cell.cell_index() not in masters:
            shapes = {}
            for layer in device_layers:
                index = layout.find_layer(*layer)
                if index is not None and not cell.bbox(index).empty():
                    shapes[layer] = db.Region(cell.begin_shapes_rec(index)).merged()
            activ_part = db.Region()
            poly_part = db.Region()
            for layer, region in shapes.items():
                if layer in activ_spacing:
                    activ_part += region.sized(um(activ_spacing[layer] + margin))
                if layer in poly_spacing:
                    poly_part += region.sized(um(poly_spacing[layer] + margin))
            masters[cell.cell_index()] = (activ_part.merged(), poly_part.merged())
        activ_part, poly_part = masters[cell.cell_index()]
        activ_keep_out.insert(activ_part.transformed(instance.cplx_trans))
        poly_keep_out.insert(poly_part.transformed(instance.cplx_trans))
    # The front-end fill keeps its largest spacing to drawn layers (1.2 um) from the block's edge, not the
    # 2 um of the metals, so that any chip shape that meets the edge is far enough from it.
    feol_area = db.Region(top.bbox()).sized(-um(macro_spacing)) - keep_out
    for layer in (1, 5):
        feol_area -= drawn(layer, 23)
    feol_area -= macro_outlines.sized(um(macro_spacing))
    note(f"keep-outs of {len(masters)} cells")

    # Activ in squares of 5 um, then bars of 3.15 um, two of which fit abreast into the 7.36 um that the
    # 10 um halo leaves between a bank and the rows, then small squares. GatPoly goes where no Activ stands.
    activ_area = feol_area - activ_keep_out.merged()
    square = rules["AFil_a"]
    bar = 3.15
    activ = fill_tiles(activ_area, 1, [(square, square), (bar, square), (square, bar), (2.0, 2.0), (1.2, 1.2)],
                       rules["AFil_b"], "fill_activ")
    poly_area = feol_area - poly_keep_out.merged()
    poly_area -= db.Region(top.shapes(layout.layer(1, 22))).sized(um(rules["GFil_d"]))
    poly = fill(poly_area, [((5, 22), (0.0, 0.0, rules["GFil_size_x"], rules["GFil_size_y"]))],
                rules["GFil_size_x"] + rules["GFil_c"], rules["GFil_size_y"] + rules["GFil_c"], "fill_gatpoly")
    note(f"Activ {activ}, GatPoly {poly}")

# FILL_METAL_BARS=1 adds bars in the room that the squares leave between routed wires. It stays
# unset for popa_rcr, so that its released fill does not change.
metal_bars = os.environ.get("FILL_METAL_BARS", "")
if metal_bars not in ("", "1"):
    sys.exit(f"fill: FILL_METAL_BARS is '{metal_bars}', not 1 or unset")


def spans(low, high, longest, space, grid):
    # equal spans of at most the longest length, the given space apart, from low to high
    count = -(-(high - low + space) // (longest + space))
    size = (high - low - (count - 1) * space) // count // grid * grid
    return [(low + step * (size + space), low + step * (size + space) + size) for step in range(count)]


def fill_bars(region, layer, vertical):
    # The room that can hold the narrowest bar is grown by half the fill spacing, cut into rectangles
    # and each rectangle shrunk back, so that bars of neighbouring rectangles keep the full spacing.
    # Cuts across the routing direction split the channels between wires at their steps, which
    # gave more fill than cuts along it.
    half = um(fill_spacing / 2)
    narrowest = um(1.0)
    longest = um(rules["MFil_a2"])
    grid = um(0.005)
    room = region.sized(-narrowest // 2).sized(narrowest // 2).sized(half)
    cuts = db.Polygon.PO_horizontal if vertical else db.Polygon.PO_vertical
    bars = db.Region()
    for piece in room.decompose_convex(cuts).each():
        polygon = piece.polygon
        if not polygon.is_box():
            continue
        box = polygon.bbox()
        left, bottom, right, top_edge = box.left + half, box.bottom + half, box.right - half, box.top - half
        if right - left < narrowest or top_edge - bottom < narrowest:
            continue
        for x1, x2 in spans(left, right, longest, 2 * half, grid):
            for y1, y2 in spans(bottom, top_edge, longest, 2 * half, grid):
                bars.insert(db.Box(x1, y1, x2, y2))
    bars = bars.inside(region)
    top.shapes(layout.layer(layer, 22)).insert(bars)
    return bars.count()


# metals: squares of 2.4 um, then squares of 1 um in what is left
metal_spacing = rules["MFil_c"] + 0.08
fill_spacing = rules["MFil_b"]
for layer in [layer for layer in (8, 10, 30, 50, 67) if part == str(layer)]:
    metal_area = area - drawn(layer).sized(um(metal_spacing)) - keep_out - drawn(layer, 23) - drawn(layer, 24)
    if layer != 67:
        metal_area -= macro_outlines.sized(um(1.2))
    large = fill(metal_area, [((layer, 22), (0.0, 0.0, 2.4, 2.4))], 3.2, 3.2, f"fill_metal_{layer}_large")
    metal_area -= db.Region(top.begin_shapes_rec(layout.layer(layer, 22))).sized(um(fill_spacing))
    small = fill(metal_area, [((layer, 22), (0.0, 0.0, 1.0, 1.0))], 1.6, 1.6, f"fill_metal_{layer}_small")
    note(f"layer {layer}: {large} large and {small} small")
    if metal_bars:
        metal_area -= db.Region(top.begin_shapes_rec(layout.layer(layer, 22))).sized(um(fill_spacing))
        bars = fill_bars(metal_area, layer, layer in (10, 50))
        note(f"layer {layer}: {bars} bars")

# TopMetal1 in bars of 5 x 10 um; TopMetal2 belongs to the chip and gets none
if part == "126":
    top_area = area - drawn(126).sized(um(rules["TM1Fil_c"] + 0.05)) - keep_out - drawn(126, 23) - drawn(126, 24)
    counts = fill(top_area, [((126, 22), (0.0, 0.0, 5.0, 10.0))], 8.05, 13.05, "fill_topmetal1")
    note(f"TopMetal1 {counts}")

# the part holds its fill shapes alone, in a top cell of the layout's name
piece = db.Layout()
piece.dbu = dbu
piece_top = piece.create_cell(top.name)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 22 and not top.shapes(index).is_empty():
        piece_top.shapes(piece.layer(info.layer, info.datatype)).insert(top.shapes(index))
piece.write(target)
note(f"part {part} written to {target}")

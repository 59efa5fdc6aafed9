#!/usr/bin/env python3
"""Write copies of a final GDS that differ from it below Metal1, and two that leave those layers as they were.

The base layer check must reject every copy but metal_only.gds and contact_duplicate.gds, which it must pass.
Usage: base_layer_faults.py FINAL.gds OUT [TOP]
"""
import os
import re
import sys

import klayout.db as db

STEP_UM = 0.01
SITE_UM = 0.48
CELL = re.compile(r"^sg13g2_(?!fill|decap|tap|antenna)")


def nearest(items, centre, place):
    return min(items, key=lambda item: (place(item) - centre).length())


def main():
    source, out = sys.argv[1], sys.argv[2]
    top_name = sys.argv[3] if len(sys.argv) > 3 else "popa_rcr"
    os.makedirs(out, exist_ok=True)

    def load():
        layout = db.Layout()
        layout.read(source)
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"base_layer_faults: no cell {top_name} in {source}")
        return layout, top

    def top_shape(layout, top, layer, datatype):
        index = layout.find_layer(layer, datatype)
        shapes = [] if index is None else list(top.shapes(index).each())
        if not shapes:
            sys.exit(f"base_layer_faults: no {layer}/{datatype} shape in the top cell of {source}")
        return nearest(shapes, top.bbox().center(), lambda shape: shape.bbox().center())

    def logic_instance(layout, top):
        contact = layout.find_layer(6, 0)
        cells = [instance for instance in top.each_inst()
                 if CELL.match(instance.cell.name) and not instance.cell.shapes(contact).is_empty()]
        return nearest(cells, top.bbox().center(), lambda instance: instance.bbox().center())

    def write(layout, name, change):
        path = os.path.join(out, name)
        layout.write(path)
        print(f"base_layer_faults: {path}: {change}")

    def where(box, dbu):
        box = box.to_dtype(dbu)
        return f"({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}) um"

    # an Activ fill shape shifted by a small step
    layout, top = load()
    shape = top_shape(layout, top, 1, 22)
    box = shape.bbox()
    shape.transform(db.DCplxTrans(1, 0, False, STEP_UM, 0))
    write(layout, "activ_fill.gds", f"Activ fill shape at {where(box, layout.dbu)} moved {STEP_UM * 1000:g} nm east")

    # GatPoly fill: a shape moved where the GDS holds some, else the layer added with one shape
    layout, top = load()
    index = layout.find_layer(5, 22)
    if index is not None and not top.shapes(index).is_empty():
        shape = top_shape(layout, top, 5, 22)
        box = shape.bbox()
        shape.transform(db.DCplxTrans(1, 0, False, STEP_UM, 0))
        change = f"GatPoly fill shape at {where(box, layout.dbu)} moved {STEP_UM * 1000:g} nm east"
    else:
        box = top_shape(layout, top, 1, 22).bbox()
        top.shapes(layout.layer(5, 22)).insert(box)
        change = f"the GDS holds no GatPoly fill, so one shape was added at {where(box, layout.dbu)}"
    write(layout, "gatpoly_fill.gds", change)

    # a standard cell one site east, onto its neighbour
    layout, top = load()
    instance = logic_instance(layout, top)
    box = instance.bbox()
    instance.transform(db.DCplxTrans(1, 0, False, SITE_UM, 0))
    write(layout, "cell_site.gds", f"{instance.cell.name} at {where(box, layout.dbu)} moved one site ({SITE_UM} um) east")

    # One contact of one cell goes, through a copy of its master that this instance alone uses, so that
    # every other instance keeps it. The cells draw some rail contacts twice, and removing one of such a
    # pair leaves the mask as it was, so contact_duplicate.gds must pass and contact.gds takes a contact
    # that no other contact of the cell touches.
    for name, unique in (("contact_duplicate.gds", False), ("contact.gds", True)):
        layout, top = load()
        instance = logic_instance(layout, top)
        master = instance.cell
        copy = master.dup()
        contacts = copy.shapes(layout.find_layer(6, 0))
        shapes = list(contacts.each())
        boxes = [shape.bbox() for shape in shapes]
        inside = master.bbox().enlarged(-1, -1)
        alone = [shape for shape, box in zip(shapes, boxes)
                 if sum(box.touches(other) for other in boxes) == 1 and inside.contains(box.p1) and inside.contains(box.p2)]
        doubled = [shape for shape, box in zip(shapes, boxes) if boxes.count(box) > 1]
        if not (alone if unique else doubled):
            sys.exit(f"base_layer_faults: {master.name} has no {'single' if unique else 'doubled'} contact")
        contact = min(alone if unique else doubled, key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
        removed = contact.bbox().transformed(instance.cplx_trans)
        contacts.erase(contact)
        instance.cell_index = copy.cell_index()
        write(layout, name, f"{'single' if unique else 'doubled'} contact at {where(removed, layout.dbu)} removed "
                            f"from {master.name} at {where(instance.bbox(), layout.dbu)}, which now uses {copy.name}")

    # metals and hierarchy alone: a Metal1 fill shape moved, a Metal2 shape of the top removed and
    # one cell's master copied without change
    layout, top = load()
    shape = top_shape(layout, top, 8, 22)
    metal1 = shape.bbox()
    shape.transform(db.DCplxTrans(1, 0, False, STEP_UM, 0))
    shape = top_shape(layout, top, 10, 0)
    metal2 = shape.bbox()
    top.shapes(layout.find_layer(10, 0)).erase(shape)
    instance = logic_instance(layout, top)
    master = instance.cell.name
    instance.cell_index = instance.cell.dup().cell_index()
    write(layout, "metal_only.gds", f"Metal1 fill shape at {where(metal1, layout.dbu)} moved {STEP_UM * 1000:g} nm east, "
                                    f"Metal2 shape at {where(metal2, layout.dbu)} removed, {master} at "
                                    f"{where(instance.bbox(), layout.dbu)} now uses {instance.cell.name}")

    # One label of the TEXT layer moved, and in another copy renamed, through a copy of the master of one
    # antenna diode, the only standard cell that carries such labels.
    for name, moved in (("text_moved.gds", True), ("text_renamed.gds", False)):
        layout, top = load()
        diodes = [instance for instance in top.each_inst() if instance.cell.name == "sg13g2_antennanp"]
        if not diodes:
            sys.exit(f"base_layer_faults: no sg13g2_antennanp in the top cell of {source}")
        instance = nearest(diodes, top.bbox().center(), lambda instance: instance.bbox().center())
        master = instance.cell
        copy = master.dup()
        labels = copy.shapes(layout.find_layer(63, 0))
        label = min(labels.each(db.Shapes.STexts), key=lambda shape: shape.text_string)
        text = label.text
        before = f"'{text.string}' at {text.trans.disp.to_dtype(layout.dbu)} of the master"
        if moved:
            text.trans = db.Trans(text.trans.rot, text.trans.is_mirror(), text.trans.disp + db.DVector(STEP_UM, 0).to_itype(layout.dbu))
            change = f"moved {STEP_UM * 1000:g} nm east"
        else:
            text.string += "_renamed"
            change = f"renamed to '{text.string}'"
        label.text = text
        instance.cell_index = copy.cell_index()
        write(layout, name, f"label {before} in {master.name} at {where(instance.bbox(), layout.dbu)} {change}, "
                            f"through {copy.name}")

    # a file cut in half
    path = os.path.join(out, "truncated.gds")
    with open(source, "rb") as whole:
        data = whole.read()
    with open(path, "wb") as half:
        half.write(data[: len(data) // 2])
    print(f"base_layer_faults: {path}: the first {len(data) // 2} of {len(data)} bytes")


if __name__ == "__main__":
    main()

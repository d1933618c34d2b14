"""Shapes for the layout pictures, run as: openroad -python -exit flow/picture_shapes.py DATABASE OUTPUT.json"""

import collections
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
import trunk_report  # noqa: E402

OWN_TRUNK = re.compile(r"^(clk|clk_trunk_.*|clk_tap_.*)$")


def unit_of(name):
    """Top-level unit from a flattened name (u_table.x_reg gives u_table,
    g_hash[1].u_hash.y_reg gives g_hash), or None for gates and buffers whose
    names carry no hierarchy."""
    head = name.split(".")[0]
    if head == name or not re.match(r"^[ug]_", head):
        return None
    return re.sub(r"\\?\[\d+\\?\]$", "", head)


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def main():
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        print(f"picture_shapes: FAIL cannot read {database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Units by name, then for unnamed gates by the units of their neighbours
    units = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if re.match(r"^(FILLER|TAPCELL|DECAP)", master.getName()) or master.isFiller():
            continue
        cells.append(inst)
        unit = unit_of(inst.getName())
        if unit:
            units[inst.getName()] = unit
    for _ in range(3):
        guessed = {}
        for inst in cells:
            if inst.getName() in units:
                continue
            votes = collections.Counter()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                unit = unit_of(net.getName())
                if unit:
                    votes[unit] += 2
                for other in net.getITerms():
                    unit = units.get(other.getInst().getName())
                    if unit:
                        votes[unit] += 1
            if votes:
                guessed[inst.getName()] = votes.most_common(1)[0][0]
        if not guessed:
            break
        units.update(guessed)

    shapes = {
        "database": database,
        "die": box_um(block.getDieArea(), dbu),
        "macros": [],
        "cells": collections.defaultdict(list),
        "trunk": [],
        "tree": [],
        "beyond": [],
    }
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            shapes["macros"].append([inst.getName()] + box_um(inst.getBBox(), dbu))
    for inst in cells:
        unit = units.get(inst.getName(), "unassigned")
        shapes["cells"][unit].append(box_um(inst.getBBox(), dbu))

    # Clock nets with their wires by layer, own trunk apart from the tree builder's nets
    # Pin access as the trunk report reads it from the technology
    pitch, landing = trunk_report.pin_access_margin(db.getTech())
    for level, net, _, _ in trunk_report.trunk_nets(block, "clk"):
        wire = net.getWire()
        if wire is None:
            continue
        group = "trunk" if OWN_TRUNK.match(net.getName()) else "tree"
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                shapes[group].append([shape.getTechLayer().getName()] + box_um(shape, dbu))
        _, pieces = trunk_report.measure(net, pitch + landing)
        for kind, _, (x0, y0, x1, y1), _, beyond in pieces:
            if (kind == "wire" and beyond > 0.001 * dbu) or (kind == "via" and beyond):
                shapes["beyond"].append([x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu])

    with open(output, "w") as stream:
        json.dump(shapes, stream)
    counts = ", ".join(f"{unit} {len(boxes)}" for unit, boxes in sorted(shapes["cells"].items()))
    print(f"picture_shapes: {len(shapes['macros'])} macros, cells by unit: {counts}")
    print(f"picture_shapes: {len(shapes['trunk'])} own trunk segments, {len(shapes['tree'])} tree segments, "
          f"{len(shapes['beyond'])} pieces below M6 beyond pin access")
    return 0


if __name__ == "__main__":
    sys.exit(main())

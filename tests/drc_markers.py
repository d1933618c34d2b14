#!/usr/bin/env python3
"""Sorts the router checker's markers by rule and layer and sets them against its tile lattice, the GDS, other tilings and sign-off's DRC windows"""

import argparse
import collections
import json
import os
import re
import sys

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
VIA_LAYERS = (21, 25, 35, 45, 55, 65)
MIN_WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
VERTICAL = {"M1": False, "M2": False, "M3": True, "M4": False, "M5": True, "M6": False, "M7": True}

MARKER = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\s+srcs:(.*)")
BOX = re.compile(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


class ReportError(Exception):
    pass


def read_markers(path):
    markers = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        rule = MARKER.fullmatch(lines[index])
        sources = SOURCES.fullmatch(lines[index + 1]) if index + 1 < len(lines) else None
        box = BOX.fullmatch(lines[index + 2]) if index + 2 < len(lines) else None
        if not (rule and sources and box):
            raise ReportError(f"{path}:{index + 1}: not a marker: {lines[index]!r}")
        x0, y0, x1, y1 = (float(value) for value in box.group(1, 2, 3, 4))
        markers.append({"rule": rule.group(1), "sources": sources.group(1).split(),
                        "box": (x0, y0, x1, y1), "layer": box.group(5)})
        index += 3
    stated = sum(1 for line in lines if line.startswith("violation type:"))
    if stated != len(markers):
        raise ReportError(f"{path}: {stated} markers stated, {len(markers)} read")
    return markers


# Tile lattice
def line_distance(low, high, pitch, offset):
    nearest = offset + round(((low + high) / 2 - offset) / pitch) * pitch
    if low <= nearest <= high:
        return 0.0, nearest
    return min(abs(low - nearest), abs(high - nearest)), nearest


def lattice_distance(marker, pitch, offset):
    x0, y0, x1, y1 = marker["box"]
    along_x = line_distance(x0, x1, pitch, offset)
    along_y = line_distance(y0, y1, pitch, offset)
    if along_x[0] <= along_y[0]:
        return along_x[0], "x", along_x[1]
    return along_y[0], "y", along_y[1]


def marker_key(marker):
    return marker["rule"], marker["layer"], marker["box"], tuple(marker["sources"])


def on_lattice(markers, pitch, offset, tolerance):
    return sum(1 for marker in markers if lattice_distance(marker, pitch, offset)[0] <= tolerance)


def best_offset(markers, pitch, tolerance):
    steps = int(round(pitch / 0.005))
    counts = [(on_lattice(markers, pitch, step * 0.005, tolerance), step * 0.005) for step in range(steps)]
    return max(counts)


# GDS geometry
class Layout:
    def __init__(self, path):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.indexes = {name: self.layout.find_layer(number, 0) for name, number in GDS_LAYERS.items()}

    def metal(self, layer, box, grow):
        db = self.db
        x0, y0, x1, y1 = box
        probe = db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow).to_itype(self.layout.dbu)
        shapes = db.RecursiveShapeIterator(self.layout, self.top, self.indexes[layer], probe, True)
        return db.Region(shapes).merged(), probe

    def is_patch(self, marker):
        """True when the marker is exactly a rectangle of the top cell, which
        is how the router's patches reach the GDS."""
        db = self.db
        wanted = db.DBox(*marker["box"]).to_itype(self.layout.dbu)
        for shape in self.top.shapes(self.indexes[marker["layer"]]).each_overlapping(wanted):
            if shape.is_box() and shape.box == wanted:
                return True
        return False

    def extent(self, marker):
        """Width across and length along the layer's direction of the drawn
        metal through the marker's centre, merged with its neighbours."""
        db = self.db
        x0, y0, x1, y1 = marker["box"]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        region, _ = self.metal(marker["layer"], marker["box"], 0.5)
        spot = db.Region(db.DBox(centre_x - 0.001, centre_y - 0.001, centre_x + 0.001, centre_y + 0.001).to_itype(self.layout.dbu))
        sizes = []
        for cut in (db.DBox(centre_x - 0.5, centre_y - 0.0005, centre_x + 0.5, centre_y + 0.0005),
                    db.DBox(centre_x - 0.0005, centre_y - 0.5, centre_x + 0.0005, centre_y + 0.5)):
            pieces = (region & db.Region(cut.to_itype(self.layout.dbu))).merged().interacting(spot)
            if pieces.is_empty():
                return None
            box = pieces.bbox().to_dtype(self.layout.dbu)
            sizes.append(max(box.width(), box.height()))
        horizontal, vertical = sizes
        if VERTICAL[marker["layer"]]:
            return horizontal, vertical
        return vertical, horizontal


# Sign-off DRC windows
def read_windows(folder):
    import klayout.db as db
    windows = []
    names = sorted((name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name)),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    for name in names:
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        top = layout.top_cell()
        extent = db.Box()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                extent += db.Region(top.begin_shapes_rec(index)).bbox()
        if not extent.empty():
            windows.append((name, extent.to_dtype(layout.dbu)))
    return windows


def read_deck_markers(folder):
    markers = []
    path = os.path.join(folder, "violations.txt")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ReportError(f"{path}:{number}: not a marker: {line.rstrip()!r}")
            markers.append((fields[0], *(float(value) for value in fields[1:])))
    return markers


def near(box, other, distance):
    return (box[0] - distance <= other[2] and other[0] <= box[2] + distance
            and box[1] - distance <= other[3] and other[1] <= box[3] + distance)


def compare_windows(markers, folder, distance, out):
    """Returns the window extents and the markers inside them."""
    windows = read_windows(folder)
    if not windows:
        raise ReportError(f"{folder}: no window layouts")
    deck = read_deck_markers(folder)
    verdict = ""
    report = os.path.join(os.path.dirname(folder.rstrip("/")), "report.json")
    if os.path.exists(report):
        with open(report) as source:
            drc = json.load(source)["checks"]["drc"]
        figures = {name: value["value"] for name, value in drc["figures"].items()}
        verdict = f"drc {drc['status']}, drc_violations {figures.get('drc_violations')}, " \
                  f"drc_stock_markers {figures.get('drc_stock_markers')}"
    out(f"\nSign-off DRC windows in {folder}")
    if verdict:
        out(f"  {verdict}")
    out(f"  {len(windows)} windows with layout, {len(deck)} deck markers listed")
    columns = collections.Counter(int(box.center().x // 10) for _, box in windows)
    rows = collections.Counter(int(box.center().y // 10) for _, box in windows)
    out("  window centres by 10 um column (x): " + " ".join(f"{10 * key}:{value}" for key, value in sorted(columns.items())))
    out("  window centres by 10 um row (y): " + " ".join(f"{10 * key}:{value}" for key, value in sorted(rows.items())))
    inside = collections.Counter()
    covered = set()
    flagged = collections.Counter()
    deck_rules = collections.Counter()
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        if not any(box.left <= x0 and x1 <= box.right and box.bottom <= y0 and y1 <= box.top for _, box in windows):
            continue
        key = (marker["rule"], marker["layer"])
        inside[key] += 1
        covered.add(id(marker))
        hits = [entry[0] for entry in deck
                if marker["layer"] in entry[0].split(".") and near(marker["box"], entry[1:], distance)]
        if hits:
            flagged[key] += 1
            deck_rules.update(set(hits))
    out(f"  router markers inside a window: {sum(inside.values())}, "
        f"with a deck marker of the same layer within {distance} um: {sum(flagged.values())}")
    for key in sorted(inside):
        out(f"    {key[0]:<24} {key[1]:<4} {inside[key]:4d} inside  {flagged[key]:4d} with a deck marker")
    for rule, count in sorted(deck_rules.items()):
        out(f"    deck rule {rule} beside {count} router markers")
    return {(round(box.left, 1), round(box.bottom, 1)) for _, box in windows}, covered


def main():
    parser = argparse.ArgumentParser(
        epilog="Exit status 2 when a marker is not explained by the checker's tiling, 1 when the inputs cannot be read.")
    parser.add_argument("report", help="router checker report (drt::check_drc output)")
    parser.add_argument("--gcell", type=float, default=0.57, help="GCell step in um")
    parser.add_argument("--tile-gcells", type=int, default=7, help="GCells along a checker tile")
    parser.add_argument("--offset", type=float, help="um from the origin to the first lattice line; found by a scan if not given")
    parser.add_argument("--tolerance", type=float, default=0.05, help="um from a lattice line")
    parser.add_argument("--gds", help="GDS of the same layout, for the geometry tests")
    parser.add_argument("--signoff", action="append", default=[], help="sign-off drc folder")
    parser.add_argument("--compare", action="append", default=[], help="report of the same checker with other tiles")
    parser.add_argument("--before", action="append", default=[], help="report of the same checker on the database before fill")
    parser.add_argument("--near", type=float, default=0.05, help="um between a router and a deck marker")
    parser.add_argument("--list", type=int, default=0, help="list this many markers of each class")
    arguments = parser.parse_args()

    def out(text=""):
        print(text, flush=True)

    markers = read_markers(arguments.report)
    out(f"{arguments.report}: {len(markers)} markers")

    # Rule and layer
    table = collections.Counter((marker["rule"], marker["layer"]) for marker in markers)
    layers = sorted({layer for _, layer in table}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    rules = sorted({rule for rule, _ in table})
    out("\nMarkers by rule and layer")
    out(f"  {'rule':<24}" + "".join(f"{layer:>6}" for layer in layers) + f"{'all':>7}")
    for rule in rules:
        out(f"  {rule:<24}" + "".join(f"{table[(rule, layer)]:6d}" for layer in layers)
            + f"{sum(table[(rule, layer)] for layer in layers):7d}")
    out(f"  {'all':<24}" + "".join(f"{sum(table[(rule, layer)] for rule in rules):6d}" for layer in layers)
        + f"{len(markers):7d}")
    supply = sum(1 for marker in markers if any(re.search(r"net:(VDD|VSS)$", source) for source in marker["sources"]))
    macro = sum(1 for marker in markers if any(source.startswith("inst:") for source in marker["sources"]))
    out(f"  with a supply net among the sources: {supply}, with a macro instance: {macro}")
    if not markers:
        return 0

    # Tile lattice
    # A marker made by the checker's tiling sits on the boundary of its
    # worker; the lines are found by scanning the offset, and the same count
    # half a pitch away is the chance level.
    pitch = arguments.gcell * arguments.tile_gcells
    offset = arguments.offset
    if offset is None:
        _, offset = best_offset(markers, pitch, 0.02)
    count = on_lattice(markers, pitch, offset, arguments.tolerance)
    control = on_lattice(markers, pitch, (offset + pitch / 2) % pitch, arguments.tolerance)
    out(f"\nTile lattice: pitch {pitch:.3f} um ({arguments.tile_gcells} GCells of {arguments.gcell} um), lines at {offset:.3f} um + k x pitch")
    out(f"  within {arguments.tolerance} um of a line: {count} of {len(markers)} (lines shifted by half a pitch: {control})")
    off = [marker for marker in markers if lattice_distance(marker, pitch, offset)[0] > arguments.tolerance]
    for marker in off:
        out(f"  off the lattice: {marker['rule']} {marker['layer']} {marker['box']} {' '.join(marker['sources'])}")

    # Geometry
    suspects = {id(marker): marker for marker in off}
    if arguments.gds:
        layout = Layout(arguments.gds)
        extents = collections.defaultdict(list)
        patches = collections.Counter()
        for marker in markers:
            if marker["rule"] != "Min Width":
                continue
            patches[marker["layer"]] += layout.is_patch(marker)
            extent = layout.extent(marker)
            extents[marker["layer"]].append(extent)
            if extent is None or min(extent) < MIN_WIDTH[marker["layer"]] - 1e-6:
                suspects[id(marker)] = marker
        out("\nDrawn metal through each Min Width marker (GDS, merged with its neighbours)")
        for layer, sizes in sorted(extents.items()):
            drawn = [size for size in sizes if size is not None]
            narrow = sum(1 for size in drawn if min(size) < MIN_WIDTH[layer] - 1e-6)
            out(f"  {layer}: {len(sizes)} markers, {patches[layer]} exactly a router patch, {len(sizes) - len(drawn)} without metal, "
                f"{narrow} below the {MIN_WIDTH[layer]} um minimum width")
            if drawn:
                out(f"    across {min(size[0] for size in drawn):.3f} to {max(size[0] for size in drawn):.3f} um, "
                    f"along {min(size[1] for size in drawn):.3f} to {max(size[1] for size in drawn):.3f} um")

    # Other tilings
    # The same checker on the same layout with other tiles: a marker made by
    # the geometry comes back at the same place, one made by the tiling does not.
    for path in arguments.compare:
        others = read_markers(path)
        again = [marker for marker in markers
                 if any(other["rule"] == marker["rule"] and other["layer"] == marker["layer"]
                        and near(marker["box"], other["box"], arguments.near) for other in others)]
        out(f"\nOther tiling {path}: {len(others)} markers, {len(again)} of ours again within {arguments.near} um")
        for marker in again:
            out(f"  again: {marker['rule']} {marker['layer']} {marker['box']}")
            suspects[id(marker)] = marker

    # Before fill
    if arguments.before:
        earlier = {marker_key(marker) for path in arguments.before for marker in read_markers(path)}
        ours = {marker_key(marker) for marker in markers}
        out(f"\nBefore fill ({' '.join(arguments.before)}): {len(earlier)} markers, {len(ours & earlier)} identical to ours, "
            f"{len(ours - earlier)} only after fill, {len(earlier - ours)} only before")

    # Sign-off windows
    draws = [compare_windows(markers, folder, arguments.near, out) for folder in arguments.signoff]
    if len(draws) > 1:
        windows = set.union(*(draw[0] for draw in draws))
        shared = set.intersection(*(draw[0] for draw in draws))
        covered = set.union(*(draw[1] for draw in draws))
        out(f"\nAll {len(draws)} draws: {len(windows)} distinct windows ({len(shared)} in every draw), "
            f"{len(covered)} of {len(markers)} router markers inside one")

    out(f"\nMarkers not explained by the tiling: {len(suspects)} of {len(markers)}")
    for marker in suspects.values():
        out(f"  {marker['rule']} {marker['layer']} {marker['box']} {' '.join(marker['sources'])}")
    if arguments.list:
        out("\nExamples")
        shown = collections.Counter()
        for marker in markers:
            key = (marker["rule"], marker["layer"])
            if shown[key] < arguments.list:
                shown[key] += 1
                distance, axis, line = lattice_distance(marker, pitch, offset)
                out(f"  {key[0]} {key[1]} {marker['box']} {' '.join(marker['sources'])} ({axis} = {line:.3f}, {distance:.3f} um off)")
    return 2 if suspects else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"drc_markers: {error}", file=sys.stderr)
        sys.exit(1)

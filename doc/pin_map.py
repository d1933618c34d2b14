#!/usr/bin/env python3
"""Write the pin map of the integration notes from the block's abstract LEF."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

AXIS = {"west": "y", "east": "y", "south": "x", "north": "x"}
SIDE_ORDER = ["west", "east", "north", "south"]


class LefError(Exception):
    pass


def parse_lef(text):
    size = None
    pins = {}
    pin = None
    in_port = False
    layer = None
    in_obs = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()

        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs:
            if words[0] == "END" and len(words) == 1:
                in_obs = False
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            if layer is None:
                raise LefError(f"line {number}: RECT before LAYER in pin {pin['name']}")
            box = tuple(float(value) for value in words[1:5])
            pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            if not pin["shapes"]:
                raise LefError(f"pin {pin['name']} has no shape")
            pins[pin["name"]] = pin
            pin = None
        elif words[0] in ("SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA"):
            continue
        else:
            raise LefError(f"line {number}: unexpected statement in pin {pin['name']}: {line}")
    if size is None:
        raise LefError("no SIZE found")
    if pin is not None:
        raise LefError(f"pin {pin['name']} is not closed")
    if not pins:
        raise LefError("no pins found")
    return size, pins


def edge_of(box, size):
    width, height = size
    x_low, y_low, x_high, y_high = box
    touching = []
    if x_low <= 0.0:
        touching.append("west")
    if x_high >= width:
        touching.append("east")
    if y_low <= 0.0:
        touching.append("south")
    if y_high >= height:
        touching.append("north")
    if len(touching) != 1:
        return None
    return touching[0]


def signal_row(pin, size):
    if len(pin["shapes"]) != 1:
        raise LefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, the map expects one")
    layer, box = pin["shapes"][0]
    side = edge_of(box, size)
    if side is None:
        raise LefError(f"signal pin {pin['name']} does not lie on exactly one edge")
    if AXIS[side] == "y":
        position = (box[1] + box[3]) / 2
        shape = (box[3] - box[1], box[2] - box[0])
    else:
        position = (box[0] + box[2]) / 2
        shape = (box[2] - box[0], box[3] - box[1])
    return {"side": side, "layer": layer, "position": position, "direction": pin["direction"],
            "shape": f"{shape[0]:.3f} x {shape[1]:.3f}"}


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_buses(pins, size):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        base, bit = split_name(name)
        row = signal_row(pin, size)
        row["bit"] = bit
        groups.setdefault(base, []).append(row)

    rows = []
    for base, members in groups.items():
        sides = {member["side"] for member in members}
        layers = {(member["layer"], member["shape"]) for member in members}
        directions = {member["direction"] for member in members}
        if len(sides) != 1 or len(layers) != 1 or len(directions) != 1:
            raise LefError(f"bus {base} is split over sides, layers, pin sizes or directions; it needs rows of its own")
        members.sort(key=lambda member: (member["bit"] is None, member["bit"]))
        side = members[0]["side"]
        if members[0]["bit"] is None:
            label = f"``{base}``"
            place = f"{AXIS[side]} {members[0]['position']:.3f}"
        else:
            bits = [member["bit"] for member in members]
            if sorted(bits) != list(range(len(bits))):
                raise LefError(f"bus {base} does not hold bits 0 to {len(bits) - 1}")
            low, high = members[0], members[-1]
            label = f"``{base}[{high['bit']}:0]``"
            place = (f"{AXIS[side]} {low['position']:.3f} (bit 0) to "
                     f"{high['position']:.3f} (bit {high['bit']})")
            steps = {round(b["position"] - a["position"], 3) for a, b in zip(members, members[1:])}
            if len(steps) == 1:
                place += f", {steps.pop():.3f} pitch"
            else:
                place += ", uneven pitch"
        rows.append({"label": label, "width": len(members), "direction": members[0]["direction"].lower(),
                     "side": side, "layer": members[0]["layer"], "shape": members[0]["shape"], "place": place,
                     "first": min(member["position"] for member in members)})
    rows.sort(key=lambda row: (SIDE_ORDER.index(row["side"]), -row["first"] if AXIS[row["side"]] == "y"
                               else row["first"]))
    return rows


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, box in pin["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer, boxes in sorted(by_layer.items()):
            widths = {round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes}
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            span_low = min(box[1] if vertical else box[0] for box in boxes)
            span_high = max(box[3] if vertical else box[2] for box in boxes)
            rows.append({
                "name": f"``{name}``", "use": pin["use"].lower(), "layer": layer, "count": len(boxes),
                "direction": "vertical" if vertical else "horizontal",
                "width": ", ".join(f"{width:.3f}" for width in sorted(widths)),
                "centres": (f"{'x' if vertical else 'y'} {centres[0]:.3f} to {centres[-1]:.3f}, "
                            + (f"{pitches.pop():.3f} pitch" if len(pitches) == 1 else "uneven pitch")),
                "span": f"{'y' if vertical else 'x'} {span_low:.3f} to {span_high:.3f}",
            })
    if not rows:
        raise LefError("no supply pins found")
    return rows


def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--out", type=Path, default=Path(__file__).with_name("pin_map.rst"))
    parser.add_argument("--source", help="how the header names the LEF, by default its path")
    args = parser.parse_args()

    data = args.lef.read_bytes()
    try:
        size, pins = parse_lef(data.decode())
        signals = group_buses(pins, size)
        supplies = supply_rows(pins)
    except LefError as error:
        sys.exit(f"pin_map: {args.lef}: {error}")

    signal_count = sum(row["width"] for row in signals)
    source = args.source or str(args.lef)
    lines = [
        f".. Generated by doc/pin_map.py from {source}, md5 {hashlib.md5(data).hexdigest()}. Edit the script, not this file.",
        "",
        f"The abstract is {size[0]:.2f} x {size[1]:.2f} um with its origin at the southwest corner. "
        f"It has {signal_count} signal pins, listed by edge. Positions are pin centres in um "
        "from the block's origin, along the edge named. A pin size is its width along the edge "
        "by its depth into the block.",
        "",
    ]
    lines += list_table(
        ["pin", "bits", "direction", "edge", "layer", "pin size (um)", "position (um)"],
        [[row["label"], str(row["width"]), row["direction"], row["side"], row["layer"], row["shape"], row["place"]]
         for row in signals])
    lines += ["", "The supply pins are straps inside the outline.", ""]
    lines += list_table(
        ["pin", "use", "layer", "straps", "width (um)", "centres (um)", "extent (um)"],
        [[row["name"], row["use"], row["layer"], f"{row['count']} {row['direction']}", row["width"],
          row["centres"], row["span"]] for row in supplies])
    args.out.write_text("\n".join(lines) + "\n")
    print(f"pin_map: {len(signals)} signal rows ({signal_count} pins), {len(supplies)} supply rows in {args.out}")


if __name__ == "__main__":
    main()

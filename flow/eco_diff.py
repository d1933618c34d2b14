#!/usr/bin/env python3
"""Cells and wires that differ between two DEF files of the block."""

import argparse
import re
import sys


def sections(path):
    """Components as {name: (master, placement)} and nets as {name: (pins, wiring)}."""
    components = {}
    nets = {}
    special = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = word
                continue
            if word == "END":
                section = None
                statement = []
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 2 or fields[0] != "-":
                raise ValueError(f"{path}: unparsed {section} statement: {text[:80]}")
            name = fields[1]
            if section == "COMPONENTS":
                placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[name] = (fields[2], placement.groups() if placement else None)
            else:
                head, _, wiring = text.partition("+ ROUTED")
                if not wiring:
                    head, _, wiring = text.partition("+ FIXED")
                pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
                target = nets if section == "NETS" else special
                target[name] = (pins, wiring.strip())
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, nets, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the layout before the ECO")
    parser.add_argument("after", help="DEF of the layout after the ECO")
    parser.add_argument("--list", type=int, default=20, help="names to print in each group")
    args = parser.parse_args()

    cells_before, nets_before, special_before = sections(args.before)
    cells_after, nets_after, special_after = sections(args.after)

    def filler(name, cells):
        return cells[name][0].startswith("FILLER")

    added = sorted(n for n in cells_after if n not in cells_before)
    removed = sorted(n for n in cells_before if n not in cells_after)
    common = [n for n in cells_after if n in cells_before]
    resized = sorted(n for n in common if cells_before[n][0] != cells_after[n][0])
    moved = sorted(n for n in common if cells_before[n][1] != cells_after[n][1])

    nets_added = sorted(n for n in nets_after if n not in nets_before)
    nets_removed = sorted(n for n in nets_before if n not in nets_after)
    shared = [n for n in nets_after if n in nets_before]
    repinned = sorted(n for n in shared if nets_before[n][0] != nets_after[n][0])
    rewired = sorted(n for n in shared if nets_before[n][1] != nets_after[n][1])
    kept = len(shared) - len(rewired)
    special_changed = sorted(n for n in special_after
                             if special_before.get(n, (None, None))[1] != special_after[n][1])

    groups = [
        ("cells added", [n for n in added if not filler(n, cells_after)]),
        ("fillers added", [n for n in added if filler(n, cells_after)]),
        ("cells removed", [n for n in removed if not filler(n, cells_before)]),
        ("fillers removed", [n for n in removed if filler(n, cells_before)]),
        ("cells resized", [n for n in resized if not filler(n, cells_after)]),
        ("fillers resized", [n for n in resized if filler(n, cells_after)]),
        ("cells moved", [n for n in moved if not filler(n, cells_after)]),
        ("fillers moved", [n for n in moved if filler(n, cells_after)]),
        ("nets added", nets_added),
        ("nets removed", nets_removed),
        ("nets with other pins", repinned),
        ("nets with other wiring", rewired),
        ("special nets with other wiring", special_changed),
    ]
    print(f"{args.before} -> {args.after}")
    for label, names in groups:
        shown = " ".join(names[:args.list]) + (" ..." if len(names) > args.list else "")
        print(f"{label:32s} {len(names):7d}  {shown}")
    print(f"{'nets with the same wiring':32s} {kept:7d} of {len(shared)}")
    untouched = [n for n in rewired if n not in repinned]
    print(f"{'same pins, other wiring':32s} {len(untouched):7d}  "
          + " ".join(untouched[:args.list]) + (" ..." if len(untouched) > args.list else ""))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"eco_diff: FAIL {error}", file=sys.stderr)
        sys.exit(1)

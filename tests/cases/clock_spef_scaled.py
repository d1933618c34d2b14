#!/usr/bin/env python3
"""Bad input for the clock checks: the clock tree's wires made heavier.

Copies a SPEF and multiplies the resistance and capacitance (ground and
coupling) of every net whose name starts with 'clk' (the port net and the
trunk, rib, tap, delay and leaf-driver nets) by a factor, as if the tree had
been routed at minimum width on the lower layers. Other nets are copied
unchanged. Fails if no clock net was found or if a line under a scaled net
cannot be read.

    python3 tests/cases/clock_spef_scaled.py IN.spef OUT.spef FACTOR
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    names = {}
    scaled_nets = 0
    scaled_values = 0
    section = None
    scale = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+ ", line):
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                name = names.get(fields[1], fields[1])
                scale = name.startswith("clk")
                if scale:
                    scaled_nets += 1
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = line[1:4]
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                section = None
                scale = False
            elif scale and section in ("CAP", "RES") and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4) or not fields[0].isdigit():
                    sys.exit(f"clock_spef_scaled: cannot read '{line.strip()}'")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled_values += 1
            out.write(line)
    if scaled_nets == 0 or scaled_values == 0:
        sys.exit("clock_spef_scaled: no clock net found to scale")
    print(f"clock_spef_scaled: {scaled_nets} clock nets, {scaled_values} values scaled by {factor:g} into {target}")


if __name__ == "__main__":
    main()

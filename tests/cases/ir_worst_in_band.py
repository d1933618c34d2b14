#!/usr/bin/env python3
"""Fails unless each rail's worst drop on the thin-grid case lies inside the band that lost its stacks."""

import csv
import sys

band_path, voltage_dir = sys.argv[1], sys.argv[2]
supply = float(open(f"{voltage_dir}/bumps_VDD.loc").readline().split(",")[3])
x0, x1, y0, y1 = (float(value) for value in open(band_path).read().split())

failed = False
for net, reference in (("VDD", supply), ("VSS", 0.0)):
    worst = None
    with open(f"{voltage_dir}/voltage_{net}.csv") as file:
        for row in csv.DictReader(file):
            drop = abs(float(row["Voltage"]) - reference)
            if worst is None or drop > worst[0]:
                worst = (drop, float(row["X location"]), float(row["Y location"]), row["Instance"])
    if worst is None:
        sys.exit(f"ir_worst_in_band: no nodes in voltage_{net}.csv")
    drop, x, y, instance = worst
    inside = x0 <= x <= x1 and y0 <= y <= y1
    print(f"ir_worst_in_band: {net} worst {1e3 * drop:.2f} mV at ({x:.2f}, {y:.2f}) um ({instance}), "
          f"{'inside' if inside else 'OUTSIDE'} the band {x0:.2f} to {x1:.2f} by {y0:.2f} to {y1:.2f} um")
    failed |= not inside
sys.exit(1 if failed else 0)

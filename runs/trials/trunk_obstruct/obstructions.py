# Trial, not part of the flow (runs/trunk_access.rst, Fourth attempt, x9),
# step 2 of 3: obstructions on M2 to M5 within 1.5 um of each trunk pin, less
# each trunk pin's pin-access box (grown by 0.072 um, the wide-metal spacing,
# on M4 and M5), less every other shape grown by 0.06 um (M2, M3) or 0.1 um
# (M4, M5) and other nets' cell pins grown by 0.1 um on M2 and M3.
# Run with KLayout's Python:
#   $PYTHON_EXE runs/trials/trunk_obstruct/obstructions.py OUT.json OBSTRUCTIONS.txt
import json, sys
import klayout.db as kdb
d = json.load(open(sys.argv[1]))
out = open(sys.argv[2], "w")
R = d["region"]; A = d["access"]
region = kdb.Region(); holes = kdb.Region(); holes_wide = kdb.Region()
for boxes in d["pins"].values():
    for b in boxes:
        region.insert(kdb.Box(b[0]-R, b[1]-R, b[2]+R, b[3]+R))
        holes.insert(kdb.Box(b[0]-A, b[1]-A, b[2]+A, b[3]+A))
        holes_wide.insert(kdb.Box(b[0]-A-72, b[1]-A-72, b[2]+A+72, b[3]+A+72))
region.merge(); holes.merge()
total = 0
for layer, shapes in d["shapes"].items():
    w, s = d["rules"][layer]
    blocked = kdb.Region()
    for b in shapes:
        blocked.insert(kdb.Box(*b))
    if layer in ('M2', 'M3'):
        for b in d['other_pins']:
            blocked.insert(kdb.Box(b[0]-100, b[1]-100, b[2]+100, b[3]+100))
    blocked.merge()
    bloat = 60 if layer in ('M2','M3') else 100
    obs = region - (holes if layer in ('M2','M3') else holes_wide) - blocked.sized(bloat)
    # drop slivers narrower than a wire
    obs = obs.sized(-(w // 2)).sized(w // 2)
    obs.merge()
    n = 0
    for poly in obs.each():
        for part in poly.decompose_trapezoids(kdb.Polygon.TD_htrapezoids if layer in ("M2","M4") else kdb.Polygon.TD_vtrapezoids):
            bx = part.bbox()
            if not part.is_box():
                # manhattan input gives boxes; keep the inner box to be safe
                pass
            if bx.width() < w or bx.height() < w:
                continue
            out.write(f"{layer} {bx.left} {bx.bottom} {bx.right} {bx.top}\n")
            n += 1
    total += n
    print(layer, "obstructions", n, "area um2", obs.area() / 1e6)
print("total", total)

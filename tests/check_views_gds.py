"""GDS read-back in KLayout against the abstract LEF, run as:
$PYTHON_EXE tests/check_views_gds.py VIEWS_DIR OUTPUT"""

import re
import sys

import klayout.db as kdb


def main():
    views_dir, output = sys.argv[1], sys.argv[2]
    with open(f"{views_dir}/gemlik_ct.lef") as stream:
        lef = stream.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", lef, re.M)
    if size is None:
        print("check_views: FAIL no SIZE in the block LEF")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

    layout = kdb.Layout()
    layout.read(f"{views_dir}/gemlik_ct.gds")
    tops = [cell.name for cell in layout.top_cells()]
    lines = [f"gds top_cells {' '.join(tops)}", f"gds dbu_um {layout.dbu}"]
    if tops != ["gemlik_ct"]:
        lines.append("gds FAIL the GDS has not exactly one top cell, gemlik_ct")
    top = layout.cell(tops[0])
    box = top.dbbox()
    lines.append(f"gds bbox_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    lines.append(f"lef outline_um {x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f}")
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            layers.append(f"{info.layer}/{info.datatype}")
    lines.append(f"gds layers {len(layers)} {' '.join(sorted(layers, key=lambda text: tuple(map(int, text.split('/')))))}")
    lines.append(f"gds cells {layout.cells()}")
    tolerance = 0.001
    outside = (box.left < x0 - tolerance or box.bottom < y0 - tolerance or
               box.right > x0 + width + tolerance or box.top > y0 + height + tolerance)
    lines.append(f"gds outside_lef_outline {'yes' if outside else 'no'}")
    lines.append(f"gds equal_to_lef_outline {'yes' if abs(box.left - x0) < tolerance and abs(box.bottom - y0) < tolerance and abs(box.right - x0 - width) < tolerance and abs(box.top - y0 - height) < tolerance else 'no'}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

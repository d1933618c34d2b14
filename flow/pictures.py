"""Layout pictures from flow/picture_shapes.py, run with KLayout's Python:
$PYTHON_EXE flow/pictures.py SHAPES.json UNITS.png TRUNK.png"""

import json
import sys

import klayout.db as kdb
import klayout.lay as klay

UNIT_COLOURS = {
    "u_ingress0": 0x1f77b4,
    "u_ingress1": 0x17becf,
    "u_table": 0x2ca02c,
    "u_displace": 0xbcbd22,
    "u_counters": 0xff7f0e,
    "u_regs": 0x9467bd,
    "u_sched": 0xe377c2,
    "u_sweep": 0x8c564b,
    "g_hash": 0xd62728,
    "u_core_reset": 0x7f7f7f,
    "u_apb_reset": 0x7f7f7f,
    "unassigned": 0xc8c8c8,
}
SPARE_COLOURS = [0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]
LAYER_WIDTH_UM = {"M7": 1.2, "M6": 0.9}
LOWER_WIDTH_UM = 0.6


class Picture:
    def __init__(self, die):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.die = die

    def layer(self, name, fill, frame=None, pattern=0, width=1, text=False):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, name, fill, frame if frame is not None else fill, pattern, width, text))
        return self.top.shapes(index)

    def box(self, shapes, x0, y0, x1, y1):
        shapes.insert(kdb.DBox(x0, y0, x1, y1))

    def segment(self, shapes, x0, y0, x1, y1, width):
        """A wire drawn along its centre line at a visible width."""
        if x1 - x0 >= y1 - y0:
            middle = (y0 + y1) / 2
            shapes.insert(kdb.DPath([kdb.DPoint(x0, middle), kdb.DPoint(x1, middle)], width))
        else:
            middle = (x0 + x1) / 2
            shapes.insert(kdb.DPath([kdb.DPoint(middle, y0), kdb.DPoint(middle, y1)], width))

    def legend(self, entries):
        """Coloured keys with labels to the right of the die."""
        x = self.die[2] + 6
        y = self.die[3] - 4
        text_shapes = self.layer("legend", 0x000000, text=True)
        for name, colour in entries:
            key = self.layer(f"key {name}", colour)
            self.box(key, x, y - 3, x + 6, y + 3)
            text_shapes.insert(kdb.DText(name, kdb.DTrans(x + 9, y - 2.5)))
            y -= 9

    def save(self, path, width, height):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("default-text-size", "4")
        view.set_config("text-color", "#000000")
        view.set_config("text-visible", "true")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, name, fill, frame, pattern, line, text in self.styles:
            node = klay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            node.visible = True
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(kdb.DBox(self.die[0] - 4, self.die[1] - 4, self.die[2] + 100, self.die[3] + 4))
        view.save_image(path, width, height)


def draw_units(shapes, path):
    picture = Picture(shapes["die"])
    outline = picture.layer("die", 0xffffff, 0x000000, pattern=1)
    picture.box(outline, *shapes["die"])
    entries = []
    spare = iter(SPARE_COLOURS)
    for unit in sorted(shapes["cells"], key=lambda name: (name == "unassigned", name)):
        colour = UNIT_COLOURS.get(unit) or next(spare, 0x444444)
        layer = picture.layer(unit, colour, colour)
        for box in shapes["cells"][unit]:
            picture.box(layer, *box)
        entries.append((unit, colour))
    macros = picture.layer("macros", 0x505050, 0x000000, pattern=5, width=2)
    for _, *box in shapes["macros"]:
        picture.box(macros, *box)
    trunk = picture.layer("clock trunk", 0x000000)
    for layer, *box in shapes["trunk"]:
        picture.segment(trunk, *box, LAYER_WIDTH_UM.get(layer, LOWER_WIDTH_UM))
    picture.legend(entries + [("macros (SRAM)", 0x505050), ("clock trunk", 0x000000)])
    picture.save(path, 1100, 700)


def draw_trunk(shapes, path):
    picture = Picture(shapes["die"])
    outline = picture.layer("die", 0xffffff, 0x000000, pattern=1)
    picture.box(outline, *shapes["die"])
    macros = picture.layer("macros", 0xe0e0e0, 0xa0a0a0, pattern=0)
    for _, *box in shapes["macros"]:
        picture.box(macros, *box)
    tree = picture.layer("tree below the taps", 0xb0b0b0)
    for layer, *box in shapes["tree"]:
        picture.segment(tree, *box, 0.4)
    colours = {"M7": 0x1f77b4, "M6": 0x2ca02c}
    layers = {name: picture.layer(f"trunk {name}", colour) for name, colour in colours.items()}
    lower = picture.layer("trunk M1-M5", 0xff7f0e)
    for layer, *box in shapes["trunk"]:
        picture.segment(layers.get(layer, lower), *box, LAYER_WIDTH_UM.get(layer, LOWER_WIDTH_UM))
    beyond = picture.layer("below M6 beyond pin access", 0xd62728, 0xd62728)
    for x0, y0, x1, y1 in shapes["beyond"]:
        picture.box(beyond, min(x0, x1) - 0.5, min(y0, y1) - 0.5, max(x0, x1) + 0.5, max(y0, y1) + 0.5)
    picture.legend([("trunk, ribs, taps on M7", colours["M7"]), ("trunk, ribs, taps on M6", colours["M6"]),
                    ("trunk pin access M1-M5", 0xff7f0e), ("tree builder's nets", 0xb0b0b0),
                    ("below M6 beyond pin access", 0xd62728), ("macros (SRAM)", 0xe0e0e0)])
    picture.save(path, 1100, 700)


def main():
    source, units_png, trunk_png = sys.argv[1:4]
    with open(source) as stream:
        shapes = json.load(stream)
    draw_units(shapes, units_png)
    draw_trunk(shapes, trunk_png)
    print(f"pictures: {units_png} and {trunk_png} from {shapes['database']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

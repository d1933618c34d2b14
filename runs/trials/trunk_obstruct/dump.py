# Trial, not part of the flow (runs/trunk_access.rst, Fourth attempt, x9),
# step 1 of 3: the trunk nets' pins and every other shape on M2 to M5 near
# them (other nets' wires and vias, supply wires, macro pins, ports, and the
# pins of other nets' cells), from a routed database, as JSON in dbu.
#   openroad -no_splash -python -exit runs/trials/trunk_obstruct/dump.py DATABASE OUT.json
import sys, json, re
import odb
src, out = sys.argv[1], sys.argv[2]
LOW = ["M2", "M3", "M4", "M5"]
R = 1500   # region around each trunk pin, dbu (1.5 um)

def follows(iterm):
    master = iterm.getInst().getMaster().getName()
    if master.startswith("ICG"):
        return iterm.getMTerm().getName() == "CLK"
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None

db = odb.dbDatabase.create()
odb.read_db(db, src)
block = db.getChip().getBlock()
tech = db.getTech()
pending = [block.findBTerm("clk").getNet()]
seen = set(); trunk = []
while pending:
    net = pending.pop(0)
    if net.getName() in seen: continue
    seen.add(net.getName())
    cells = 0
    for it in net.getITerms():
        if it.isInputSignal() and follows(it):
            cells += 1
            for o in it.getInst().getITerms():
                if o.isOutputSignal() and o.getNet() is not None:
                    pending.append(o.getNet())
    if cells: trunk.append(net)
names = set(n.getName() for n in trunk)
pins = {}
for net in trunk:
    boxes = []
    for it in net.getITerms():
        b = it.getBBox(); boxes.append([b.xMin(), b.yMin(), b.xMax(), b.yMax()])
    for bt in net.getBTerms():
        b = bt.getBBox(); boxes.append([b.xMin(), b.yMin(), b.xMax(), b.yMax()])
    pins[net.getName()] = boxes
# coarse grid of regions to filter shapes
G = 5000
cells = set()
for boxes in pins.values():
    for b in boxes:
        for gx in range((b[0]-R)//G, (b[2]+R)//G + 1):
            for gy in range((b[1]-R)//G, (b[3]+R)//G + 1):
                cells.add((gx, gy))
def near(x0, y0, x1, y1):
    for gx in range(x0//G, x1//G + 1):
        for gy in range(y0//G, y1//G + 1):
            if (gx, gy) in cells: return True
    return False
shapes = {l: [] for l in LOW}
def add(layer, x0, y0, x1, y1):
    if layer in shapes and near(x0, y0, x1, y1):
        shapes[layer].append([x0, y0, x1, y1])
it = odb.dbWirePathItr(); path = odb.dbWirePath(); ps = odb.dbWirePathShape()
for net in block.getNets():
    if net.getName() in names: continue
    if net.isSpecial():
        for sw in net.getSWires():
            for sb in sw.getWires():
                if sb.isVia():
                    via = sb.getTechVia() or sb.getBlockVia()
                    for l in (via.getBottomLayer(), via.getTopLayer()):
                        add(l.getName(), sb.xMin(), sb.yMin(), sb.xMax(), sb.yMax())
                else:
                    add(sb.getTechLayer().getName(), sb.xMin(), sb.yMin(), sb.xMax(), sb.yMax())
        continue
    w = net.getWire()
    if w is None: continue
    it.begin(w)
    while it.getNextPath(path):
        while it.getNextShape(ps):
            s = ps.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                for l in (via.getBottomLayer(), via.getTopLayer()):
                    add(l.getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax())
            else:
                add(s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax())
# pins of other nets on blocks and macros, and ports: blocked on every low layer
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        for itm in inst.getITerms():
            n = itm.getNet()
            if n is not None and n.getName() in names: continue
            b = itm.getBBox()
            for l in LOW: add(l, b.xMin(), b.yMin(), b.xMax(), b.yMax())
for bt in block.getBTerms():
    n = bt.getNet()
    if n is not None and (n.getName() in names or n.isSpecial()): continue
    b = bt.getBBox()
    for l in LOW: add(l, b.xMin(), b.yMin(), b.xMax(), b.yMax())
others = []
for inst in block.getInsts():
    if inst.getMaster().isBlock(): continue
    bb = inst.getBBox(); b = odb.Rect(bb.xMin(), bb.yMin(), bb.xMax(), bb.yMax())
    if not near(b.xMin(), b.yMin(), b.xMax(), b.yMax()): continue
    for itm in inst.getITerms():
        if itm.isSpecial(): continue
        n = itm.getNet()
        if n is None or n.getName() in names or n.isSpecial(): continue
        pb = itm.getBBox()
        others.append([pb.xMin(), pb.yMin(), pb.xMax(), pb.yMax()])
rules = {}
for l in LOW:
    layer = tech.findLayer(l)
    rules[l] = [layer.getWidth(), layer.getSpacing()]
m6 = tech.findLayer("M6").getPitch()
json.dump({"pins": pins, "shapes": shapes, "other_pins": others, "rules": rules, "region": R, "access": m6 + 27  # VIA56 landing on M5 past its cut centre, as tests/trunk_report.py reads it}, open(out, "w"))
print("dumped", len(pins), "trunk nets", {l: len(v) for l, v in shapes.items()}, rules)

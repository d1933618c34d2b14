"""Summary of the view read-backs, run as: python3 tests/check_views.py VIEWS_DIR CHECK_DIR REPORTS_DIR

Every item that can't be read fails. The model may be pessimistic against the
flat timing, but not optimistic by more than MODEL_MARGIN_PS at any port,
since an optimistic model hides violations at the top."""

import os
import re
import subprocess
import sys

MODEL_MARGIN_PS = 5.0
REPORT_MATCH_PS = 0.05
FLAT_SESSIONS = {"func_SS_EOL": "func_SS_EOL", "shift_SS_EOL": "shift_SS_EOL", "func_FF": "func_FF"}


class Summary:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"check_views: FAIL {text}")

    def note(self, text):
        print(f"check_views: {text}")


def read_lines(path, summary):
    if not os.path.isfile(path):
        summary.fail(f"missing {path}")
        return []
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream]


def facts(path, summary):
    found = {}
    for line in read_lines(path, summary):
        words = line.split()
        if len(words) >= 3:
            found[(words[0], words[1])] = words[2:]
    return found


def port_bits(netlist):
    bits = 0
    with open(netlist) as stream:
        head = stream.read(200000).split(");", 1)[1]
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", head, re.M):
        if match.group(2) is None:
            bits += 1
        else:
            bits += abs(int(match.group(2)) - int(match.group(3))) + 1
    return bits


def port_slacks(path, summary):
    slacks = {}
    for line in read_lines(path, summary):
        match = re.match(r"^(\w+) (input|output) (\S+) setup (\S+) hold (\S+)$", line)
        if not match:
            summary.fail(f"unparsed line in {path}: {line}")
            continue
        slacks[match.group(3)] = (match.group(2), match.group(4), match.group(5))
    if not slacks:
        summary.fail(f"no port slacks in {path}")
    return slacks


def main():
    views_dir, check_dir, reports_dir = sys.argv[1:4]
    summary = Summary()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    print(f"Read-back of the views in {views_dir}, written by 'make check_views' (tests/check_views.py) "
          f"at commit {commit or 'unknown'}.")
    for line in read_lines(f"{views_dir}/manifest.txt", summary)[:1]:
        print(f"Views: {line.lstrip('# ')}")

    # GDS against the LEF outline
    gds = facts(f"{check_dir}/gds.txt", summary)
    if gds.get(("gds", "top_cells")) != ["gemlik_ct"]:
        summary.fail(f"GDS top cells {gds.get(('gds', 'top_cells'))}, expected gemlik_ct alone")
    if gds.get(("gds", "equal_to_lef_outline")) != ["yes"]:
        summary.fail(f"GDS bounding box {gds.get(('gds', 'bbox_um'))} differs from the LEF outline "
                     f"{gds.get(('lef', 'outline_um'))}")
    else:
        summary.note(f"GDS top cell gemlik_ct, bounding box {' '.join(gds[('gds', 'bbox_um')])} um equals the LEF "
                     f"outline, {gds[('gds', 'layers')][0]} layers")

    # LEF as the model sessions read it
    lef = facts(f"{check_dir}/model_SS_EOL.txt", summary)
    bits = port_bits(f"{views_dir}/gemlik_ct.v")
    pins = int(lef.get(("lef", "signal_pins"), ["-1"])[0])
    if pins != bits:
        summary.fail(f"LEF has {pins} signal pins, the netlist {bits} port bits")
    supplies = " ".join(lef.get(("lef", "supply_pins"), []))
    if "VDD:POWER" not in supplies or "VSS:GROUND" not in supplies:
        summary.fail(f"LEF supply pins are '{supplies}', expected VDD and VSS")
    if not lef.get(("lef", "obstructions_by_layer")):
        summary.fail("LEF has no obstructions")
    if lef.get(("lef", "class")) and lef[("lef", "class")][0] != "BLOCK":
        summary.fail(f"LEF class {lef[('lef', 'class')][0]}, expected BLOCK")
    summary.note(f"LEF class {' '.join(lef.get(('lef', 'class'), ['?']))}, {pins} signal pins for {bits} port bits, "
                 f"supply pins {supplies}, pin shapes {' '.join(lef.get(('lef', 'pin_shapes_by_layer'), []))}, "
                 f"obstructions {' '.join(lef.get(('lef', 'obstructions_by_layer'), []))}")

    # Netlists and parasitics in OpenSTA
    flat = {}
    for label in list(FLAT_SESSIONS) + ["ports_SS_EOL", "ports_FF", "pg"]:
        for line in read_lines(f"{check_dir}/{label}.txt", summary):
            words = line.split()
            if len(words) == 4 and words[0] == "flat":
                flat[(label, words[2])] = words[3]
    for label in list(FLAT_SESSIONS) + ["ports_SS_EOL", "ports_FF"]:
        text = "\n".join(read_lines(f"{check_dir}/{label}_annotation.rpt", summary))
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
        loaded = flat.get((label, "unannotated_loaded_drivers"))
        if len(counts) != 2 or loaded is None:
            summary.fail(f"cannot read the parasitic annotation of {label}")
        elif int(loaded) or int(counts[1][0]):
            summary.fail(f"{label}: {loaded} unannotated drivers with loads, {counts[1][0]} partially annotated")
    summary.note(f"SPEF annotates every driver with a load; {counts[0][0] if counts else '?'} drivers without one "
                 f"(unread inputs, the tree builder's dummy loads) carry none")
    flat_instances = flat.get(("func_SS_EOL", "instances"))
    pg_instances = flat.get(("pg", "instances"))
    if flat_instances is None or flat_instances != pg_instances:
        summary.fail(f"netlist with supply pins has {pg_instances} instances, the plain one {flat_instances}")
    else:
        summary.note(f"both netlists link with {flat_instances} instances, "
                     f"{flat.get(('pg', 'supply_nets'))} supply nets in gemlik_ct_pg.v")

    # Flat read-back against the project's own timing reports
    # Each corner's session reads the mode SDC written at that corner, whose
    # port budgets count from the same reference registers as make reports
    # there, so the two must agree both ways.
    for label in FLAT_SESSIONS:
        report = f"{reports_dir}/{label}/summary.txt"
        if not os.path.isfile(report):
            summary.note(f"{label}: setup {flat.get((label, 'worst_setup'))} ps, hold {flat.get((label, 'worst_hold'))} "
                         f"ps; not compared, no {report}")
            continue
        with open(report) as stream:
            text = stream.read()
        for side in ("setup", "hold"):
            match = re.search(rf"^{side} worst (-?[0-9.]+),", text, re.M)
            value = flat.get((label, f"worst_{side}"))
            if match is None or value is None:
                summary.fail(f"{label}: cannot read {side} slack")
                continue
            difference = float(value) - float(match.group(1))
            line = f"{label}: {side} {float(value):.2f} ps in OpenSTA from the views, {float(match.group(1)):.2f} ps in make reports"
            if abs(difference) > REPORT_MATCH_PS:
                summary.fail(line)
            else:
                summary.note(line)

    # Timing model against flat timing, port by port
    print()
    print(f"{'corner':<7} {'port':<14} {'dir':<6} {'check':<6} {'model':>9} {'flat':>9} {'model-flat':>10}")
    for corner in ("SS_EOL", "FF"):
        model = port_slacks(f"{check_dir}/model_{corner}_ports.txt", summary)
        block = port_slacks(f"{check_dir}/ports_{corner}_ports.txt", summary)
        for port, (direction, setup, hold) in model.items():
            if port not in block:
                summary.fail(f"{port} missing from the flat port slacks at {corner}")
                continue
            for check, model_value, flat_value in (("setup", setup, block[port][1]), ("hold", hold, block[port][2])):
                if "unconstrained" in (model_value, flat_value):
                    summary.fail(f"{corner} {port} {check}: model {model_value}, flat {flat_value}")
                    continue
                difference = float(model_value) - float(flat_value)
                print(f"{corner:<7} {port:<14} {direction:<6} {check:<6} {float(model_value):>9.2f} "
                      f"{float(flat_value):>9.2f} {difference:>10.2f}")
                if difference > MODEL_MARGIN_PS:
                    summary.fail(f"{corner} {port} {check}: the model is {difference:.2f} ps optimistic")
    print()
    for corner in ("TT",):
        model = port_slacks(f"{check_dir}/model_{corner}_ports.txt", summary)
        summary.note(f"TT model read through the wrapper, {len(model)} ports timed; no flat TT session to compare")

    if summary.failures:
        print(f"check_views: FAIL, {len(summary.failures)} items")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

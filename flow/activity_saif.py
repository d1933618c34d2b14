#!/usr/bin/env python3
"""Register and port activity of the workload's RTL run, as SAIF on the final netlist."""

import argparse
import re
import sys

FLOP_CELL = re.compile(r"^(DFF|SDF)")
WINDOW = re.compile(r"activity window (opens|closes) at ([0-9.]+) ns, cycle ([0-9]+)")
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def read_window(log_path):
    window = {}
    with open(log_path) as log:
        for line in log:
            match = WINDOW.search(line)
            if match:
                window[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    if "opens" not in window or "closes" not in window:
        sys.exit(f"activity_saif: {log_path} gives no complete activity window")
    return window["opens"], window["closes"]


def read_netlist(netlist_path, top):
    """Top ports, and each flop's output pin keyed by its register's RTL bit name."""
    text = open(netlist_path).read()
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"activity_saif: no module {top} in {netlist_path}")
    body = text[start:text.find("endmodule", start)]

    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)

    flops = {}
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if not FLOP_CELL.match(cell):
            continue
        name = name.lstrip("\\")
        pin = "QN" if ".QN(" in connections else "Q" if ".Q(" in connections else None
        if pin is None or not name.endswith("_reg"):
            sys.exit(f"activity_saif: cannot read register {name} ({cell})")
        flops[name[:-len("_reg")]] = (name, pin)
    return ports, flops


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--bench-log", required=True, help="the run's log, with its activity window")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gemlik_ct")
    parser.add_argument("--scope", default="gemlik_ct_tb.dut", help="the DUT's scope in the VCD")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-matched", type=float, default=0.95,
                        help="least share of the netlist's registers that must find their RTL bit")
    args = parser.parse_args()

    (open_ns, open_cycle), (close_ns, close_cycle) = read_window(args.bench_log)
    ports, flops = read_netlist(args.netlist, args.top)
    dut_scope = args.scope.split(".")

    # Header
    # Each tracked bit is (id code, bit position from the LSB) -> target, where
    # the target is a top port or a register's output pin.
    scale_ps = None
    scope = []
    targets = {}
    widths = {}
    vcd = open(args.vcd)
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            spec = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
            spec = spec.replace("$end", "").strip()
            match = re.match(r"(\d+)\s*(\w+)", spec)
            scale_ps = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if scope[:len(dut_scope)] != dut_scope:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            low = high = None
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5][1:-1].split(":")
                high, low = int(bounds[0]), int(bounds[-1])
            path = ".".join(scope[len(dut_scope):] + [name])
            for position in range(width):
                if high is None:
                    bit_name = path
                else:
                    index = low + position if high >= low else low - position
                    bit_name = f"{path}[{index}]"
                # A one-bit vector such as logic [0:0] loses its index in synthesis
                if width == 1 and bit_name not in flops and path in flops:
                    bit_name = path
                if len(scope) == len(dut_scope) and bit_name in ports:
                    target = ("port", bit_name)
                elif bit_name in flops:
                    target = ("flop", bit_name)
                else:
                    continue
                targets.setdefault((code, position), []).append(target)
                widths[code] = width
        elif words[0] == "$enddefinitions":
            break
    if scale_ps is None:
        sys.exit(f"activity_saif: {args.vcd} has no timescale")

    # Value changes inside the window
    # The dump starts where the window opens, so its first values are the
    # state at the opening.
    open_time = round(open_ns * 1e3 / scale_ps)
    close_time = round(close_ns * 1e3 / scale_ps)
    masks = {}
    for code, position in targets:
        masks[code] = masks.get(code, 0) | (1 << position)
    value = {code: 0 for code in masks}
    high_since = {}
    high_time = {key: 0 for key in targets}
    toggles = {key: 0 for key in targets}
    time = open_time
    started = False

    def change(code, new):
        old = value[code]
        diff = (old ^ new) & masks[code]
        value[code] = new
        while diff:
            low_bit = diff & -diff
            position = low_bit.bit_length() - 1
            key = (code, position)
            if started:
                toggles[key] += 1
            if new & low_bit:
                high_since[key] = time
            else:
                high_time[key] += time - high_since.pop(key, time)
            diff ^= low_bit

    for line in vcd:
        head = line[0] if line else ""
        if head == "#":
            time = max(int(line[1:]), open_time)
            if time > close_time:
                break
            started = time > open_time
        elif head in "01":
            code = line[1:].strip()
            if code in value:
                change(code, int(head))
        elif head == "b":
            bits, code = line[1:].split()
            if code in value:
                change(code, int(bits.replace("x", "0").replace("z", "0"), 2))
        elif head in "xzXZ":
            code = line[1:].strip()
            if code in value:
                change(code, 0)
    time = close_time
    for key, since in high_since.items():
        high_time[key] += time - since

    # Results by target
    duration = close_time - open_time
    results = {}
    for key, names in targets.items():
        for target in names:
            results[target] = (high_time[key], toggles[key])
    matched = sorted(name for kind, name in results if kind == "flop")
    annotated_ports = sorted(name for kind, name in results if kind == "port")
    missing = sorted(set(flops) - set(matched))
    share = len(matched) / max(1, len(flops))

    with open(args.out, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        saif.write(f'(DESIGN "{args.top}")\n(PROGRAM_NAME "flow/activity_saif.py")\n(DIVIDER / )\n')
        saif.write(f"(TIMESCALE {int(scale_ps)} ps)\n(DURATION {duration})\n")
        for level, name in enumerate(dut_scope):
            saif.write(" " * level + f"(INSTANCE {name}\n")
        indent = " " * len(dut_scope)
        saif.write(indent + "(NET\n")
        for name in annotated_ports:
            high, count = results[("port", name)]
            saif.write(f"{indent} ({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TC {count}))\n")
        saif.write(indent + ")\n")
        # A QN output holds the register's complement, so its high time is the RTL bit's low time
        for name in matched:
            high, count = results[("flop", name)]
            instance, pin = flops[name]
            if pin == "QN":
                high = duration - high
            saif.write(f"{indent}(INSTANCE {saif_name(instance)}\n{indent} (NET ({pin} (T0 {duration - high})"
                       f" (T1 {high}) (TC {count})))\n{indent})\n")
        saif.write(")\n" * len(dut_scope))
        saif.write(")\n")

    cycles = close_cycle - open_cycle
    print(f"activity_saif: window {open_ns:.3f} to {close_ns:.3f} ns, {cycles} cycles")
    print(f"activity_saif: {len(annotated_ports)} of {len(ports)} port bits, "
          f"{len(matched)} of {len(flops)} registers ({100 * share:.1f}%) read from the RTL")
    groups = {}
    for name in missing:
        group = re.sub(r"\[\d+\](?=_reg$)", "[*]", flops[name][0])
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        print(f"activity_saif: no RTL bit for {count} of {group}, left to propagation")
    total = sum(count for kind, name in results for count in [results[(kind, name)][1]] if kind == "flop")
    print(f"FIGURE activity_window_cycles {cycles}")
    print(f"FIGURE activity_register_toggles_per_cycle {total / max(1, cycles):.1f}")
    if share < args.min_matched:
        sys.exit(f"activity_saif: only {100 * share:.1f}% of the registers matched, "
                 f"below {100 * args.min_matched:.0f}%")


if __name__ == "__main__":
    main()

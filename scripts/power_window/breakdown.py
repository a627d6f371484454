#!/usr/bin/env python3
"""Power of a sign-off run by kind and unit"""
import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^(fakeram|nlm_tile$)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def kind_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if PHYSICAL.match(cell):
        return "physical"
    if REGISTER.match(cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "clone_clk")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew", "bus_")):
        return "repeaters"
    if name.startswith(("input", "output", "port_buffer")):
        return "port buffers"
    return "logic"


def unit_of(name):
    head = name.split(".")[0]
    head = re.sub(r"\[\d+\]$", "", head)
    return head if "." in name else "(top level)"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def unescape(text):
    return text.replace("\\", "")


# Registers by unit get the share of clock cycles in which their clock pin
# pulses and the data toggles at Q per cycle, both counted against clk_core.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of the power run")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period-ns", type=float, default=1.0)
    args = parser.parse_args()

    activity = {}
    with open(f"{args.run}/activity/activity.tcl") as stream:
        for line in stream:
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                if line.strip():
                    sys.exit(f"breakdown: unread activity line: {line[:120]}")
                continue
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if args.clock not in activity:
        sys.exit(f"breakdown: no activity for the clock {args.clock}")
    clock_rate = activity[args.clock][0]

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    vts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    rows = 0
    with open(f"{args.run}/power/instances.tsv") as stream:
        header = stream.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit("breakdown: instances.tsv has no header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"breakdown: unread line: {line[:120]}")
            name, cell = unescape(fields[0]), fields[1]
            internal, switching, leakage, total = (float(x) * 1e3 for x in fields[2:])
            kind = kind_of(name, cell)
            rows += 1
            kinds[kind][0] += 1
            kinds[kind][1] += total
            kinds[kind][2] += leakage
            if kind not in ("macros", "physical"):
                vts[vt_of(cell)][0] += 1
                vts[vt_of(cell)][1] += total
                vts[vt_of(cell)][2] += leakage
            if kind == "registers":
                clock = activity.get(f"{name}.CLK")
                if clock is None:
                    sys.exit(f"breakdown: no clock-pin activity for {name}")
                data = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))
                unit = units[unit_of(name)]
                unit[0] += 1
                unit[1] += total
                unit[2] += clock[0] / clock_rate
                unit[3] += data[0] * args.period_ns * 1e-9
    if not rows:
        sys.exit("breakdown: empty instance table")

    logic_total = sum(v[1] for k, v in kinds.items() if k not in ("macros", "physical"))
    print(f"{'kind':<14} {'cells':>7} {'mW':>8} {'leakage mW':>11}")
    for kind in ["registers", "clock tree", "clock gates", "repeaters", "hold buffers", "port buffers", "logic", "macros"]:
        cells, total, leakage = kinds.get(kind, [0, 0.0, 0.0])
        print(f"{kind:<14} {cells:>7} {total:>8.3f} {leakage:>11.3f}")
    print(f"{'logic power':<14} {'':>7} {logic_total:>8.3f}   (all but macros and physical cells)")
    print()
    print(f"{'register unit':<22} {'flops':>6} {'mW':>7} {'clocked':>8} {'Q toggles':>10}")
    for unit, (flops, total, clocked, toggles) in sorted(units.items(), key=lambda x: -x[1][1]):
        print(f"{unit:<22} {flops:>6} {total:>7.3f} {clocked / flops:>8.3f} {toggles / flops:>10.3f}")
    print("(clocked: clock-pin pulses per clock cycle; Q toggles: output transitions per clock cycle)")
    print()
    print(f"{'threshold':<10} {'cells':>7} {'mW':>8} {'leakage mW':>11}   (logic cells)")
    for vt, (cells, total, leakage) in sorted(vts.items()):
        print(f"{vt:<10} {cells:>7} {total:>8.3f} {leakage:>11.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cells that each layout stage adds, by kind"""
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def kind_of(name, cell):
    if cell.startswith(("fakeram", "nlm_tile")):
        return "macros"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell):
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
    if re.match(r"^(BUF|INV)", cell):
        return "other buffers"
    return "logic"


# Read the COMPONENTS of a DEF, without taps and fill.
def components(path):
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return found
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                name, cell = words[1].replace("\\", ""), words[2]
                if not PHYSICAL.match(cell):
                    found[name] = cell
    sys.exit(f"stage_cells: no COMPONENTS section in {path}")


# Count the cells of each stage and those that it adds to the one before.
def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: stage_cells.py NAME DEF [NAME DEF]...")
    stages = [(sys.argv[i], components(sys.argv[i + 1])) for i in range(1, len(sys.argv), 2)]
    kinds = ["registers", "clock gates", "clock tree", "repeaters", "hold buffers", "port buffers", "other buffers", "logic"]
    print(f"{'stage':<12} {'cells':>7}  added by kind (removed)")
    previous = None
    for name, cells in stages:
        if previous is None:
            print(f"{name:<12} {len(cells):>7}")
        else:
            added = collections.Counter(kind_of(n, c) for n, c in cells.items() if n not in previous)
            removed = sum(1 for n in previous if n not in cells)
            text = ", ".join(f"{k} {added[k]}" for k in kinds if added[k])
            print(f"{name:<12} {len(cells):>7}  {text or 'none'} ({removed} removed)")
        previous = cells


if __name__ == "__main__":
    main()

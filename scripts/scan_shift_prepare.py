#!/usr/bin/env python3
"""Scan shift run set-up: cell models, file list and chain lengths."""

import argparse
import csv
import glob
import os
import re
import sys

SUFFIX = "_ASAP7_75t_R"
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", re.MULTILINE)
PINLESS = re.compile(r"^[ \t]*\w+[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", re.MULTILINE)
CHAIN_PORT = re.compile(r"^scan_in\[(\d+)\]$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append",
                        help="netlist, the top first, then those of its hard blocks")
    parser.add_argument("--chains", required=True, action="append", help="chain record of the stitch")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-pinless", action="store_true",
                        help="simulate copies of the netlists without fillers and tap cells")
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    netlists = []
    masters = set()
    texts = []
    for path in args.netlist:
        with open(path) as stream:
            netlist = stream.read()

        # Copy the netlist without the cells that have no pins
        if args.drop_pinless:
            netlist, dropped = PINLESS.subn("", netlist)
            copy = os.path.join(args.out, os.path.basename(path))
            if os.path.abspath(path) == copy:
                sys.exit(f"scan_shift_prepare: {path} would be overwritten by its copy")
            with open(copy, "w") as stream:
                stream.write(netlist)
            print(f"scan_shift_prepare: {dropped} cells without pins left out of {copy}")
            path = copy
        found = set(INSTANCE.findall(netlist))
        print(f"scan_shift_prepare: {len(found)} masters in {path}")
        masters |= found
        netlists.append(os.path.abspath(path))
        texts.append(netlist)
    netlist = "\n".join(texts)

    # Copy the kit's RVT models once for each threshold in the netlist.
    # The flop outputs get 10 ps, so that a flop behind more buffers of the
    # zero-delay clock tree never takes its neighbour's new value.
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    tags = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    files = []
    defined = set()
    for tag in tags:
        for source in sources:
            with open(source) as stream:
                text = stream.read()
            text = text.replace(SUFFIX, f"_ASAP7_75t_{tag}")
            text = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", text)
            name = os.path.join(args.out, os.path.basename(source).replace("RVT", tag))
            with open(name, "w") as stream:
                stream.write(text)
            defined.update(MODULE.findall(text))
            files.append(name)

    # SRAM models of the kit
    for master in sorted(m for m in masters if m.startswith("fake")):
        model = os.path.join(platform, "verilog", f"{master}.v")
        if not os.path.exists(model):
            sys.exit(f"scan_shift_prepare: no model for {master}")
        files.append(model)
        defined.add(master)

    # Cells without signal pins get empty modules
    physical = []
    for master in sorted(masters - defined):
        if re.search(rf"^\s*{master}\s+\S+\s*\(\s*\);", netlist, re.MULTILINE):
            physical.append(master)
        else:
            sys.exit(f"scan_shift_prepare: no model for {master}")
    if physical:
        name = os.path.join(args.out, "physical_cells.v")
        with open(name, "w") as stream:
            for master in physical:
                stream.write(f"module {master} ();\nendmodule\n")
        files.append(name)
        print(f"scan_shift_prepare: empty modules for {', '.join(physical)}")

    # Chain lengths from the stitch records
    # A chain is named by its scan input, as a number or as the port, and its
    # positions count from 1 or from 0.
    lengths = {}
    for record in args.chains:
        positions = {}
        with open(record) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                port = CHAIN_PORT.match(row["chain"])
                chain = int(port.group(1)) if port else int(row["chain"])
                positions.setdefault(chain, []).append(int(row["position"]))
        for chain, found in positions.items():
            if chain in lengths:
                sys.exit(f"scan_shift_prepare: chain {chain} of {record} is in another record too")
            first = min(found)
            if first not in (0, 1) or sorted(found) != list(range(first, first + len(found))):
                sys.exit(f"scan_shift_prepare: chain {chain} of {record} has gaps in its positions")
            lengths[chain] = len(found)
    print("scan_shift_prepare: chain lengths " + " ".join(str(lengths[k]) for k in sorted(lengths)))

    with open(os.path.join(args.out, "files.f"), "w") as stream:
        for name in files + netlists + [os.path.abspath(args.bench)]:
            stream.write(name + "\n")
        for chain in sorted(lengths):
            stream.write(f"+length{chain}={lengths[chain]}\n")
    print(f"scan_shift_prepare: {len(files)} model files, list in {args.out}/files.f")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Netlist BIST run set-up"""

import argparse
import glob
import os
import re
import sys

SUFFIX = "_ASAP7_75t_R"
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\(", re.MULTILINE)
PINLESS = re.compile(r"^[ \t]*\w+[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def say(text):
    print(f"bist_netlist_prepare: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append",
                        help="routed netlist, the top first, then its hard blocks")
    parser.add_argument("--model", required=True, action="append", help="SRAM simulation model")
    parser.add_argument("--bench", required=True, action="append", help="bench source, in compile order")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Copy each netlist without its fillers and tap cells
    netlists = []
    texts = []
    masters = {}
    for path in args.netlist:
        with open(path) as stream:
            text = stream.read()
        text, dropped = PINLESS.subn("", text)
        copy = os.path.join(out, os.path.basename(path))
        if os.path.abspath(path) == copy:
            sys.exit(f"bist_netlist_prepare: {path} would be overwritten by its copy")
        with open(copy, "w") as stream:
            stream.write(text)
        found = {}
        for master, _ in INSTANCE.findall(text):
            if master not in KEYWORDS:
                found[master] = found.get(master, 0) + 1
        say(f"{copy}: {dropped} cells without pins left out, {len(found)} masters")
        for master, count in found.items():
            masters[master] = masters.get(master, 0) + count
        netlists.append(copy)
        texts.append(text)

    # Check that the top instantiates every hard block by its module name
    blocks = {}
    for path, text in zip(netlists[1:], texts[1:]):
        names = MODULE.findall(text)
        if len(names) != 1:
            sys.exit(f"bist_netlist_prepare: {path} defines {len(names)} modules, not one")
        blocks[names[0]] = path
    top_masters = {master for master, _ in INSTANCE.findall(texts[0])}
    for name, path in blocks.items():
        if name not in top_masters:
            sys.exit(f"bist_netlist_prepare: the top has no instance of {name} from {path}")
        count = len(re.findall(rf"^[ \t]*{name}[ \t]+\S+[ \t]*\(", texts[0], re.MULTILINE))
        say(f"{name}: {count} instances in the top, netlist {path}")

    # Copy the kit's RVT models once for each threshold in the netlists.
    # The flop outputs get 10 ps, so that a flop behind more buffers of the
    # zero-delay clock tree never takes its neighbour's new value.
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        sys.exit(f"bist_netlist_prepare: no cell models under {platform}/verilog/stdcell")
    tags = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    files = []
    defined = set(blocks)
    for tag in tags:
        for source in sources:
            with open(source) as stream:
                text = stream.read()
            text = text.replace(SUFFIX, f"_ASAP7_75t_{tag}")
            text = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", text)
            name = os.path.join(out, os.path.basename(source).replace("RVT", tag))
            with open(name, "w") as stream:
                stream.write(text)
            defined.update(MODULE.findall(text))
            files.append(name)
    say(f"cell models for thresholds {' '.join(tags)}")

    # Take the SRAMs from the project's models, never the kit's
    models = {}
    for path in args.model:
        with open(path) as stream:
            for name in MODULE.findall(stream.read()):
                models[name] = os.path.abspath(path)
    for master in sorted(m for m in masters if m.startswith("fakeram")):
        if master not in models:
            sys.exit(f"bist_netlist_prepare: no model for SRAM {master}")
        say(f"{master}: {masters[master]} instances, model {models[master]}")
        files.append(models[master])
        defined.add(master)

    # Give cells without signal pins empty modules
    joined = "\n".join(texts)
    physical = []
    for master in sorted(set(masters) - defined):
        if re.search(rf"^\s*{master}\s+\S+\s*\(\s*\);", joined, re.MULTILINE):
            physical.append(master)
        else:
            sys.exit(f"bist_netlist_prepare: no model for {master}")
    if physical:
        name = os.path.join(out, "physical_cells.v")
        with open(name, "w") as stream:
            for master in physical:
                stream.write(f"module {master} ();\nendmodule\n")
        files.append(name)
        say(f"empty modules for {', '.join(physical)}")

    # Write the file list with the run's plusargs
    with open(os.path.join(out, "files.f"), "w") as stream:
        for name in files + netlists + [os.path.abspath(path) for path in args.bench]:
            stream.write(name + "\n")
        for plusarg in args.plusarg:
            stream.write(plusarg + "\n")
    say(f"{len(files)} model files, list in {out}/files.f")


if __name__ == "__main__":
    main()

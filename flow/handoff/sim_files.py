#!/usr/bin/env python3
"""File list for compiling hand-off netlists with the kit's cell models."""

import argparse
import glob
import os
import re
import sys

SUFFIX = "_ASAP7_75t_R"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append", help="netlist, the top first")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Modules that the netlists define and those they instantiate
    defined = set()
    used = set()
    for path in args.netlist:
        with open(path) as stream:
            text = stream.read()
        defined.update(MODULE.findall(text))
        used.update(name for name in INSTANCE.findall(text) if name not in ("module", "input", "output", "inout", "wire"))
    models = [os.path.abspath(path) for path in args.model]
    for path in models:
        with open(path) as stream:
            defined.update(MODULE.findall(stream.read()))

    # Copy the kit's RVT models once for each threshold the netlists use
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        sys.exit(f"sim_files: no cell models under {platform}/verilog/stdcell")
    tags = sorted({name.rsplit("_", 1)[1] for name in used if "_ASAP7_75t_" in name})
    files = []
    for tag in tags:
        for source in sources:
            with open(source) as stream:
                text = stream.read().replace(SUFFIX, f"_ASAP7_75t_{tag}")
            name = os.path.join(out, os.path.basename(source).replace("RVT", tag))
            with open(name, "w") as stream:
                stream.write(text)
            defined.update(MODULE.findall(text))
            files.append(name)

    # Every instantiated module needs a model
    missing = sorted(used - defined)
    if missing:
        sys.exit(f"sim_files: no model for {', '.join(missing[:10])}" + (" and more" if len(missing) > 10 else ""))

    with open(os.path.join(out, "files.f"), "w") as stream:
        for name in files + models + [os.path.abspath(path) for path in args.netlist]:
            stream.write(name + "\n")
    print(f"sim_files: {len(files)} cell model files for {', '.join(tags)}, {len(models)} macro models, "
          f"{len(args.netlist)} netlists, {len(used)} modules instantiated")


if __name__ == "__main__":
    main()

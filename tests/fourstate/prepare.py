#!/usr/bin/env python3
"""File list of a four-state bench, with a bad case's patch if given"""

import argparse
import pathlib
import shlex
import subprocess
import sys


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition("=")
        settings[key.strip()] = value.strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--sources", help="folder that holds rtl/, model/ and tb/models/, the root if not given")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--bench", help="bench module")
    parser.add_argument("--case", help="bad case folder")
    parser.add_argument("--include", required=True, help="folder of the tile state list")
    parser.add_argument("--kit", nargs="+", required=True, help="kit cell models")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    sources_root = pathlib.Path(args.sources).resolve() if args.sources else root
    if not (sources_root / "rtl").is_dir():
        sys.exit("fourstate: no rtl folder in {}".format(sources_root))
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    bench = args.bench
    defines = []
    patched = {}

    # apply the case's patch to a copy of one RTL file
    if args.case:
        case = pathlib.Path(args.case).resolve()
        settings = read_settings(case / "case.conf")
        bench = settings.get("bench", bench)
        defines = settings.get("define", "").split()
        if "patch" in settings:
            original = sources_root / settings["patch"]
            copy = out / "rtl" / original.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            text = original.read_text()
            result = subprocess.run(["sed", "-f", str(case / "patch.sed")], input=text,
                                    capture_output=True, text=True, check=True)
            if result.stdout == text:
                sys.exit("fourstate: {} leaves {} unchanged".format(case.name, settings["patch"]))
            copy.write_text(result.stdout)
            patched[original] = copy
            print("fourstate: case {} patches {}".format(case.name, settings["patch"]))
        if "define" in settings:
            print("fourstate: case {} defines {}".format(case.name, " ".join(defines)))
        (out / "expect").write_text(settings["expect"] + "\n")
    if not bench:
        sys.exit("fourstate: no bench given")

    sources = [sources_root / "model" / "nlm_model_pkg.sv"]
    sources += [pathlib.Path(kit) for kit in args.kit]
    for folder in ("tb/models", "rtl/lib", "rtl/tile", "rtl/top"):
        sources += sorted((sources_root / folder).glob("*.sv"))
    sources.append(root / "tests" / "fourstate" / (bench + ".sv"))

    lines = ["+incdir+" + str(pathlib.Path(args.include).resolve())]
    lines += ["+define+" + define for define in defines]
    lines += [str(patched.get(source, source)) for source in sources]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    (out / "top").write_text(bench + "\n")


if __name__ == "__main__":
    main()

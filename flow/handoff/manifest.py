#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

LEVELS = ("nlm_tile", "nlm_top")
BUILD = "build"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def label(path):
    """A path as the sign-off reports name it, from the project's root."""
    inside = os.path.relpath(os.path.abspath(path), os.path.abspath(BUILD))
    return path if inside.startswith("..") else os.path.join("build", inside)


def in_build(name):
    return os.path.join(BUILD, os.path.relpath(name, "build"))


def origin(source, name):
    """Where a view comes from and how it was made."""
    level = source["level"]
    db = label(source["db"])
    if name.endswith(".gds"):
        merged = ", with the tile's GDS merged in" if level == "nlm_top" else ""
        return f"copy of {label(source['gds'])}, the GDS that sign-off read{merged}"
    if name == f"{level}.lef":
        if level == "nlm_tile":
            return f"copy of build/nlm_tile/abstract/nlm_tile.lef (make nlm_tile-abstract, write_abstract_lef -bloat_occupied_layers on {db})"
        return f"write_abstract_lef -bloat_occupied_layers on {db}"
    match = re.fullmatch(rf"{level}_(?:(\w+)_)?(slow|typical|fast)\.lib", name)
    if match:
        mode, corner = match.group(1) or "func", match.group(2)
        if level == "nlm_tile":
            return (f"copy of build/nlm_tile/abstract/{name}: write_timing_model on {db}, {corner} ({CORNERS[corner]}) "
                    f"libraries, mode func (views.sdc), parasitics build/nlm_tile/eco/nlm_tile.spef")
        spef = os.path.join(source["signoff"], "parasitics", f"{CORNERS[corner]}.spef")
        spef = label(spef) if os.path.exists(spef) else f"extracted in the view's session, since sign-off left no {label(spef)}"
        return (f"write_timing_model on {db}, {corner} ({CORNERS[corner]}) libraries and tile view nlm_tile_{corner}.lib, "
                f"mode {mode} (views.sdc), parasitics {spef}")
    if name == f"{level}.v":
        return f"write_verilog -remove_cells (taps and fill) on {db}: logical netlist"
    if name == f"{level}.pg.v":
        return f"write_verilog -include_pwr_gnd on {db}: every cell with taps and fill and the supplies, for LVS"
    match = re.fullmatch(rf"{level}_(SS|TT|FF)\.spef", name)
    if match:
        return f"copy of {label(source['signoff'])}/parasitics/{match.group(1)}.spef, sign-off's extraction"
    if name.startswith("sdc/"):
        base = os.path.basename(name)
        if base == "views.sdc":
            return f"copy of constraints/{level}/views.sdc, the timing views' constraints, without input drivers"
        if base == "nlm_top.sdc":
            return "copy of constraints/nlm_top/nlm_top.sdc, sourced by every top mode file from its own folder"
        return f"copy of constraints/{level}/{base}, as sign-off read it"
    if name.endswith(".upf"):
        return "copy of power/nlm_top.upf"
    if name.endswith(".csv"):
        return "copy of power/nlm_top_bumps.csv"
    return "unknown"


def signoff_run(source, refusals):
    """Sign-off's report on the layout the views come from."""
    config = source["config"]
    report_path = os.path.join(source["signoff"], "report.json")
    report_name = label(report_path)

    # The configuration must sign off the layout that the views come from
    with open(config, "rb") as stream:
        files = tomllib.load(stream).get("files", {})
    lines = [f"sign-off configuration {config}: def {files.get('def')}, gds {files.get('gds')}, synth {files.get('synth')}"]
    for key in ("def", "gds"):
        if files.get(key) != label(source[key]):
            refusals.append(f"{config} signs off {files.get(key)}, but the {source['level']} views come from {label(source[key])}")
    if not os.path.exists(report_path):
        refusals.append(f"no sign-off report at {report_name}")
        return lines + [f"no sign-off report at {report_name}"]

    with open(report_path) as stream:
        report = json.load(stream)
    verdict = report.get("verdict")
    failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "fail")
    bars = "release bars" if report.get("release") else "without the release bars"
    lines.append(f"sign-off report {report_name}: version {report.get('version')}, {bars}, verdict {verdict}"
                 + (f", failing {', '.join(failed)}" if failed else ""))
    if verdict != "PASS":
        refusals.append(f"{report_name} has verdict {verdict}, not PASS")

    # Every layout file and tile view must be the one that sign-off read
    inputs = {files[key]: in_build(files[key]) for key in ("def", "gds", "synth") if key in files}
    if source["level"] == "nlm_top":
        for name in ("nlm_tile.lef", "nlm_tile_slow.lib", "nlm_tile_typical.lib", "nlm_tile_fast.lib"):
            inputs[f"build/nlm_tile/abstract/{name}"] = os.path.join(BUILD, "nlm_tile", "abstract", name)
    for name, path in sorted(inputs.items()):
        recorded = report.get("inputs", {}).get(name)
        if not os.path.exists(path):
            lines.append(f"  {name}: missing")
            refusals.append(f"{name} missing")
        elif recorded is None:
            lines.append(f"  {name}: not among sign-off's inputs")
            refusals.append(f"{name} is not among the inputs of {report_name}")
        elif recorded != sha256(path):
            lines.append(f"  {name}: DIFFERS from the file sign-off read")
            refusals.append(f"{name} differs from the file that {report_name} records")
        else:
            lines.append(f"  {name}: same as the file sign-off read")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--top-level", required=True, help="nlm_top or nlm_top_eco1")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top-signoff", required=True, help="sign-off folder of the top level")
    parser.add_argument("--top-config", required=True, help="sign-off configuration of the top level")
    args = parser.parse_args()
    global BUILD
    BUILD = args.build
    handoff = args.handoff

    # Layout and sign-off of each level
    sources = {
        "nlm_tile": {"level": "nlm_tile", "name": "nlm_tile",
                     "db": os.path.join(BUILD, "nlm_tile", "eco", "nlm_tile.odb"),
                     "def": os.path.join(BUILD, "nlm_tile", "eco", "nlm_tile.def"),
                     "gds": os.path.join(BUILD, "nlm_tile", "gds", "nlm_tile.gds"),
                     "signoff": os.path.join(BUILD, "signoff", "nlm_tile"),
                     "config": "signoff/nlm_tile.toml"},
        "nlm_top": {"level": "nlm_top", "name": args.top_level, "db": args.top_db, "def": args.top_def,
                    "gds": args.top_gds, "signoff": args.top_signoff, "config": args.top_config},
    }

    # Commit and state of the tree
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["Ranomafana-NLM hand-off views", ""]
    lines.append(f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff")
    lines.append(f"commit {commit}, tree {'dirty, ' + str(len(changed)) + ' paths changed' if changed else 'clean'}")
    for line in changed:
        lines.append(f"  {line}")
    lines.append(f"run {args.run or 'not named (make handoff HANDOFF_RUN=NAME names it)'}")
    lines.append("")

    # Layouts and sign-off runs
    # Refuse the hand-off unless each level's views come from a layout that
    # passed sign-off exactly as it stands.
    lines.append("Layouts")
    refusals = []
    for level in LEVELS:
        source = sources[level]
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source["db"]), datetime.timezone.utc)
        named = f" ({source['name']})" if source["name"] != level else ""
        lines.append(f"{level}{named}: {label(source['db'])} of {stamp:%Y-%m-%d %H:%M} UTC")
        lines.extend(signoff_run(source, refusals))
    lines.append("")
    if refusals:
        for refusal in refusals:
            print(f"manifest: FAIL {refusal}")
        sys.exit("manifest: no manifest written, since the views are not those of a passing sign-off")

    # Files
    lines.append("Files (size in bytes, first 16 digits of SHA-256, origin)")
    total = 0
    for level in LEVELS:
        folder = os.path.join(handoff, level)
        if not os.path.isdir(folder):
            sys.exit(f"manifest: no folder {folder}")
        for root, _, files in sorted(os.walk(folder)):
            for file in sorted(files):
                path = os.path.join(root, file)
                name = os.path.relpath(path, folder)
                size = os.path.getsize(path)
                total += size
                lines.append(f"{level}/{name:28s} {size:>11d}  {sha256(path)[:16]}  {origin(sources[level], name)}")
    lines.append(f"total {total} bytes")
    lines.append("")

    # Read-back checks, present only where they passed
    checks = os.path.join(handoff, "checks")
    lines.append(f"Read-back checks ({label(checks)}, each written only when its check passed)")
    for file in sorted(os.listdir(checks)) if os.path.isdir(checks) else []:
        path = os.path.join(checks, file)
        if not os.path.isfile(path) or not (file.endswith(".rpt") or file.endswith(".log")):
            continue
        with open(path) as stream:
            text = stream.read()
        summary = [line for line in text.splitlines()
                   if re.match(r"(timing view|ports without arcs|unannotated drivers \d|netlist .*instances|top cell|cell nlm_tile|\S+\.sdc:|\S+\.upf:)", line)]
        if file.startswith("sim_"):
            summary = ["compiled and elaborated with the cell models, the tile netlist and tb/models"]
        lines.append(f"{file}:")
        for line in summary:
            lines.append(f"  {line[:160]}")
    lines.append("")

    # Notes, with the SRAM power of sign-off's reports
    lines.extend(NOTES.strip("\n").splitlines()[:-1])
    for level in LEVELS:
        path = os.path.join(sources[level]["signoff"], "report.json")
        figures = json.load(open(path)).get("figures", {}) if os.path.exists(path) else {}
        if "macro_power_mw" in figures and "power_mw" in figures:
            lines.append(f"  {sources[level]['name']}: SRAMs {figures['macro_power_mw']:.1f} mW of {figures['power_mw']:.1f} mW")
        else:
            lines.append(f"  {sources[level]['name']}: no power figures in sign-off's report")
    lines.append(NOTES.strip("\n").splitlines()[-1])
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {args.out}, {total} bytes of views, commit {commit[:7]}{' (dirty)' if changed else ''}")


NOTES = """
Notes
- Netlists are written from the databases under Layouts, not taken from
  sign-off's layout export: its final.pg.v leaves out taps and fill, which
  LVS needs. NAME.v is the logical netlist (no taps or fill), NAME.pg.v
  holds every cell with VDD, VDD_NLM and VSS connected.
- The SS, TT and FF SPEF files of each level are byte for byte the same:
  sign-off extracts once with the kit's single rules file, so the corners
  differ only in the cell libraries.
- The mode SDC files source /opt/signoff/sdc.tcl (at_mean_arrival), which is
  not part of the hand-off. The top's mode files source nlm_top.sdc from
  their own folder. views.sdc is only for writing timing views.
- The top's timing views hold one mode each: nlm_top_func_* the functional
  mode, nlm_top_bypass_* the bypass mode (VDD_NLM off, tile clamps closed).
  The tile's views hold its func mode. They are written without input
  drivers, and they carry no path exception with -through or -to, so they
  may be tighter than sign-off.
- The timing views carry no derate: write_timing_model writes the delays
  without the constraints' set_timing_derate (a view written with a late
  derate of 1.5 had the same tables). A consumer must apply the derates of
  the constraints itself: 5% on cells and nets, 10% on the tile views and
  on the SRAMs inside the tile.
- Ports without arcs: test_mode and scan_en (case analysis in every mode),
  cfg_wdata[31:16] (never read), scan_in[7:0] at the top (clamped off by
  test_mode = 0) and, in bypass, scan_out[63:0] (tile clamps closed).
- The top's abstract carries its supply pins as write_abstract_lef gives
  them (VDD, VDD_NLM and VSS on M7, with their M1, M2 and M6 shapes), so no
  pin was added. Every layer up to M7 is blocked over the whole die. No
  shape, pin or obstruction lies past the outline, in the abstract or in
  the GDS.
- Both GDS files hold the SRAMs (fakeram_256x128, fakeram7_256x32) as empty
  black boxes: the kit has no SRAM layout, so the SRAMs' own layout must be
  merged before mask data.

Figures that rest on the typical-only SRAM models (estimates)
- The kit's SRAM Liberty is typical only, and sign-off times the SRAMs
  with it at every corner, with a 10% derate on their delays and checks.
  Every SS and FF slack of a path into, out of or through an SRAM is
  therefore an estimate: in the tile's sign-off and in the tile's slow and
  fast timing views, and through them in the top's slow and fast views.
- SRAM power at every corner is the typical figure, and so is the share of
  the top's IR drop that it draws. In sign-off's reports:
- The SRAM pins' capacitances at SS and FF are typical values.
"""


if __name__ == "__main__":
    main()

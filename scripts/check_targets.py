#!/usr/bin/env python3
# Layout targets outside sign-off

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

UTILIZATION = 0.53
UTILIZATION_SLACK = 0.03
SLVT_MAX = 0.32
ASPECT_RANGE = (1.8, 2.2)
CHANNEL_MAX_UM = 12.0
CHAIN_MAX = 1300
SKEW_MAX_PS = 30.0
PIN_SIDES = [("hist_", "south"), ("cfg_", "south"), ("pwr_", "south"), ("scan_", "south"),
             ("out_", "north"), ("pt_in_", "west"), ("pt_out_", "east")]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s")

results = []


def judge(target, figure, ok):
    verdict = "pass" if ok else "FAIL"
    results.append(ok)
    print(f"{target:<44} {figure:<58} {verdict}", flush=True)


def not_measured(target, reason):
    results.append(False)
    print(f"{target:<44} {'not measured: ' + reason:<58} FAIL", flush=True)


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, masters=None, sections=("COMPONENTS", "PINS")):
    """Die, rows, components (optionally of some masters only) and pins of a DEF."""
    layout = {"die": None, "rows": [], "components": [], "pins": {}, "dbu": 1000.0}
    seen = set()
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                seen.add(words[1])
                section = None
                if seen >= set(sections):
                    break
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                if match and (masters is None or match.group(2) in masters):
                    name, master, x, y, orient = match.groups()
                    layout["components"].append((name, master, float(x), float(y), orient))
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                if match and place and not (use and use.group(1) in ("POWER", "GROUND")):
                    layout["pins"][match.group(1)] = (float(place.group(1)), float(place.group(2)))
    return layout


def netlist_cells(path):
    counts = Counter()
    with open(path) as stream:
        for line in stream:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[match.group(1).rsplit("_", 1)[1]] += 1
    return counts


def chain_lengths(path, column):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    return Counter(row[column] for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--top-def")
    parser.add_argument("--top-stage", help="folder of the top's final netlist and DEF")
    parser.add_argument("--top-chains", help="chain record of the top")
    parser.add_argument("--flat", help="folder of the flat timing runs")
    parser.add_argument("--top-signoff", default="nlm_top", help="sign-off configuration of the top")
    args = parser.parse_args()
    build = Path(args.build)
    lef_dir = Path(args.platform) / "lef"
    tile_settings = Path("flow/nlm_tile/settings.tcl")
    tile_place_def = build / "nlm_tile/place/nlm_tile.def"
    tile_lef = build / "nlm_tile/abstract/nlm_tile.lef"
    top_stage = Path(args.top_stage) if args.top_stage else build / "nlm_top/eco"
    top_def = Path(args.top_def) if args.top_def else top_stage / "nlm_top.def"
    top_chains = Path(args.top_chains) if args.top_chains else build / "nlm_top/place/scan_chains.tsv"
    netlists = {"nlm_tile": build / "nlm_tile/eco/nlm_tile.v", "nlm_top": top_stage / "nlm_top.v"}
    chains = {"nlm_tile": (build / "nlm_tile/place/scan_chains.tsv", "chain"),
              "nlm_top": (top_chains, "chain")}
    flat = Path(args.flat) if args.flat else build / "own/flat"
    configurations = {"nlm_tile": "nlm_tile", "nlm_top": args.top_signoff}
    print(f"check_targets: build {build}, top layout {top_def}", flush=True)

    # Check the tile's utilization, setting and placed figure
    match = re.search(r"set settings\(utilization\)\s+([\d.]+)", tile_settings.read_text())
    setting = float(match.group(1)) if match else None
    judge("tile utilization setting", f"{setting} (target {UTILIZATION})", setting == UTILIZATION)
    if tile_place_def.exists():
        lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + \
            [lef_dir / "fakeram_256x128.lef", lef_dir / "fakeram7_256x32.lef"]
        sizes = lef_sizes(lefs)
        layout = read_def(tile_place_def, sections=("COMPONENTS",))
        dbu = layout["dbu"]
        area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in layout["components"])
        rows = layout["rows"]
        xs = [float(row[3]) for row in rows]
        ys = [float(row[4]) for row in rows]
        x_end = max(float(row[3]) + float(row[7]) * float(row[11]) for row in rows)
        row_height = 0.27 * dbu
        core = (x_end - min(xs)) / dbu * (max(ys) + row_height - min(ys)) / dbu
        utilization = area / core
        judge("tile placed utilization", f"{100 * utilization:.1f}% ({area:.0f} of {core:.0f} um2, target 53 +- 3)",
              abs(utilization - UTILIZATION) <= UTILIZATION_SLACK)
    else:
        not_measured("tile placed utilization", f"no {tile_place_def}")

    # Count SLVT cells in each netlist
    totals = Counter()
    for level, path in netlists.items():
        if not path.exists():
            not_measured(f"{level} SLVT share", f"no {path}")
            continue
        counts = netlist_cells(path)
        share = counts["SL"] / sum(counts.values())
        judge(f"{level} SLVT share", f"{100 * share:.1f}% of {sum(counts.values())} cells (at most 32%)", share <= SLVT_MAX)
        for vt, count in counts.items():
            totals[vt] += count * (8 if level == "nlm_tile" else 1)
    if len(totals):
        share = totals["SL"] / sum(totals.values())
        judge("die SLVT share, eight tiles and top", f"{100 * share:.1f}% of {sum(totals.values())} cells (at most 32%)",
              share <= SLVT_MAX)

    # Measure the top's shape, channels and pin sides
    if top_def.exists() and tile_lef.exists():
        tile_width, tile_height = lef_sizes([tile_lef])["nlm_tile"]
        layout = read_def(top_def, masters={"nlm_tile"})
        dbu = layout["dbu"]
        x0, y0, x1, y1 = (value / dbu for value in layout["die"])
        width, height = x1 - x0, y1 - y0
        aspect = width / height
        judge("top aspect ratio", f"{width:.1f} x {height:.1f} um, {aspect:.2f} (1.8 to 2.2)",
              ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1])
        tiles = []
        for name, _, x, y, orient in layout["components"]:
            dx, dy = (tile_height, tile_width) if orient in ("E", "W", "FE", "FW") else (tile_width, tile_height)
            tiles.append((x / dbu, y / dbu, x / dbu + dx, y / dbu + dy, name))
        middle = (y0 + y1) / 2
        south = sorted(tile for tile in tiles if tile[3] <= middle)
        north = sorted(tile for tile in tiles if tile[1] >= middle)
        if len(tiles) != 8 or len(south) != 4 or len(north) != 4:
            judge("top tile rows", f"{len(south)} south and {len(north)} north of {len(tiles)} tiles (4 and 4)", False)
        channels = []
        for row in (south, north):
            edges = [x0] + [value for tile in row for value in (tile[0], tile[2])] + [x1]
            channels += [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        if south and north:
            channels.append(min(tile[1] for tile in south) - y0)
            channels.append(y1 - max(tile[3] for tile in north))
        worst = max(channels) if channels else float("nan")
        judge("top channels, between tiles and at the edge",
              f"{len(channels)} channels, {min(channels):.2f} to {worst:.2f} um (at most 12)",
              bool(channels) and worst <= CHANNEL_MAX_UM and min(channels) > 0)

        wrong = []
        judged = 0
        for name, (x, y) in layout["pins"].items():
            wanted = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
            if wanted is None:
                continue
            x, y = x / dbu, y / dbu
            distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
            side = min(distances, key=distances.get)
            judged += 1
            if side != wanted:
                wrong.append(f"{name} {side}")
        judge("top pin sides", f"{judged - len(wrong)} of {judged} on their edge" +
              (f", {', '.join(wrong[:3])}" if wrong else ""), judged > 0 and not wrong)
    else:
        not_measured("top aspect, channels and pin sides", f"no {top_def} or {tile_lef}")

    # Count flops on each scan chain
    for level, (path, column) in chains.items():
        if not path.exists():
            not_measured(f"{level} scan chains", f"no {path}")
            continue
        lengths = chain_lengths(path, column)
        longest = max(lengths.values())
        judge(f"{level} scan chains", f"{len(lengths)} chains, {min(lengths.values())} to {longest} flops (at most 1300)",
              longest <= CHAIN_MAX)

    # Compare clock arrivals across the tile edges and at the pass-through ports
    for corner in ("slow", "fast"):
        path = flat / f"func_{corner}" / "clock_arrivals.tsv"
        if not path.exists():
            not_measured(f"tile and top register clocks, {corner}", f"no {path}")
            continue
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        means = {(row["group"], row["side"]): float(row["mean_ps"]) for row in rows}
        differences = {group: means[(group, "inside")] - means[(group, "outside")]
                       for group, side in means if side == "inside" and (group, "outside") in means}
        if differences:
            worst = max(differences, key=lambda group: abs(differences[group]))
            judge(f"tile and top register clocks, {corner}",
                  f"tile minus top {min(differences.values()):.1f} to {max(differences.values()):.1f} ps, worst {worst} (within 30)",
                  abs(differences[worst]) <= SKEW_MAX_PS)
        else:
            not_measured(f"tile and top register clocks, {corner}", "no tile in the arrivals")
        ports = [row for row in rows if row["group"] == "passthrough"]
        if ports:
            row = ports[0]
            mean = float(row["mean_ps"])
            spread = max(float(row["max_ps"]) - mean, mean - float(row["min_ps"]))
            judge(f"pass-through port registers, {corner}",
                  f"{row['registers']} registers, farthest {spread:.1f} ps from the mean {mean:.1f} (within 30)",
                  spread <= SKEW_MAX_PS)
        else:
            not_measured(f"pass-through port registers, {corner}", "no pass-through line")

    # Read the static drop of each level from its sign-off report, against
    # the bar of its limits file
    for level, configuration in configurations.items():
        limits = Path("signoff") / f"{configuration}.limits.toml"
        limit = tomllib.loads(limits.read_text()).get("limits", {}).get("ir_drop_pct")
        if limit is None:
            not_measured(f"{level} static IR drop", f"no ir_drop_pct in {limits}")
            continue
        path = build / "signoff" / configuration / "report.json"
        if not path.exists():
            not_measured(f"{level} static IR drop", f"no {path}")
            continue
        report = json.loads(path.read_text())
        value = report.get("figures", {}).get("ir_drop_pct")
        if value is None:
            value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
        if value is None:
            not_measured(f"{level} static IR drop", f"no ir_drop_pct in {path}")
            continue
        judge(f"{level} static IR drop", f"{value:.2f}% (at most {limit}%)", value <= limit)

    misses = results.count(False)
    if misses:
        print(f"check_targets: FAIL, {misses} of {len(results)} targets missed or not measured")
        return 1
    print(f"check_targets: all {len(results)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

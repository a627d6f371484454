#!/usr/bin/env python3
"""Tile state list for the power-down deposit"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

FLOPS = ("$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$aldff")

KIT_STUBS = """
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module AND2x2_ASAP7_75t_R (output Y, input A, input B);
endmodule
"""


def enum_variables(source):
    """Variables of an enum type, which take x only through a cast"""
    text = source.read_text()
    types = set(re.findall(r"typedef\s+enum\b[^;]*?\}\s*(\w+)\s*;", text, re.S))
    names = set()
    for kind in types:
        for declaration in re.findall(r"^\s*" + kind + r"\s+([\w\s,]+);", text, re.M):
            names.update(name.strip() for name in declaration.split(","))
    return names


def constant_switches(source, work):
    """A copy of a model package with its switches as constants, which synthesis can read"""
    text = source.read_text()
    if not re.search(r"^\s*package\b", text, re.M):
        return source
    copy = work / source.name
    copy.write_text(re.sub(r"^(\s*)bit\s+(\w+\s*=)", r"\1localparam bit \2", text, flags=re.M))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out).resolve()
    work = out.parent
    work.mkdir(parents=True, exist_ok=True)

    # elaborate the tile with its hierarchy and the kit cells as black boxes
    stubs = work / "kit_stubs.sv"
    stubs.write_text(KIT_STUBS)
    sources = sorted((root / "rtl" / "tile").glob("*.sv")) + sorted((root / "rtl" / "lib").glob("*.sv"))
    sources += [constant_switches(source, work) for source in sorted((root / "tb" / "models").glob("*.sv"))] + [stubs]
    netlist = work / "tile_state.json"
    script = "read_slang --keep-hierarchy {} --top nlm_tile; proc; write_json {}".format(
        " ".join(str(s) for s in sources), netlist)
    print("fourstate: listing the tile registers")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("fourstate: elaboration of nlm_tile failed")
    modules = json.loads(netlist.read_text())["modules"]

    # Walk the instances from the tile down. A flop is named by a variable
    # of its own module, an internal one where the module has both. Flops
    # that only carry a variable local to a procedural block are left out,
    # because each such block writes them before it reads them.
    variables = []
    memories = []
    local = 0
    enums = set()
    pending = [("", "nlm_tile")]
    while pending:
        prefix, module_name = pending.pop()
        module = modules[module_name]
        ports = set(module.get("ports", {}))
        names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                names.setdefault(bit, []).append(name)
        found = set()
        source = [path for path in sources if path.stem == module_name.split("$")[0]]
        if source:
            enums.update(prefix + name for name in enum_variables(source[0]))
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                pending.append((prefix + cell_name + ".", kind))
                continue
            if kind not in FLOPS:
                continue
            for bit in cell["connections"]["Q"]:
                candidates = names.get(bit, [])
                if not candidates:
                    local += 1
                    continue
                internal = [name for name in candidates if name not in ports]
                found.add(min(internal or candidates, key=len))
        variables += [prefix + name for name in sorted(found)]
        for name, memory in module.get("memories", {}).items():
            memories.append((prefix + name, memory["start_offset"], memory["size"]))

    # write one task with a branch for each tile
    lines = ["task automatic deposit_tile_state(input int tile);", "  case (tile)"]
    for tile in range(args.tiles):
        scope = "dut.u_tile{}".format(tile)
        lines.append("    {}: begin".format(tile))
        for name in sorted(variables):
            target = "{}.{}".format(scope, name)
            if name in enums:
                lines.append("      {} = type({})'('x);".format(target, target))
            else:
                lines.append("      {} = 'x;".format(target))
        for name, offset, size in sorted(memories):
            lines.append("      for (int i = {}; i < {}; i++) {}.{}[i] = 'x;".format(offset, offset + size, scope, name))
        lines.append("    end")
    lines += ["  endcase", "endtask", ""]

    # and count the registers that are no longer wholly unknown
    lines += ["function automatic int tile_state_known(input int tile);", "  int known = 0;", "  case (tile)"]
    for tile in range(args.tiles):
        scope = "dut.u_tile{}".format(tile)
        lines.append("    {}: begin".format(tile))
        for name in variables:
            lines.append("      known += int'({}.{} !== 'x);".format(scope, name))
        for name, offset, size in memories:
            lines.append("      for (int i = {}; i < {}; i++) known += int'({}.{}[i] !== 'x);".format(
                offset, offset + size, scope, name))
        lines.append("    end")
    lines += ["  endcase", "  return known;", "endfunction", ""]
    lines.append("localparam int TILE_STATE_VARIABLES = {};".format(len(variables)))
    lines.append("localparam int TILE_STATE_MEMORIES = {};".format(len(memories)))
    out.write_text("\n".join(lines) + "\n")
    print("fourstate: {} registers and {} memories a tile, {} flop bits of block-local variables left out".format(
        len(variables), len(memories), local))
    if not variables or not memories:
        sys.exit("fourstate: the tile register list is incomplete")


if __name__ == "__main__":
    main()

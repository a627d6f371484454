#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import gzip
import re
from random import Random
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxX_]+|\d+|[(){}.,;:\[\]=]")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions.setdefault(macro, {})[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def pin_direction(directions, master, pin):
    pins = directions.get(master, {})
    return pins.get(pin) or pins.get(f"{pin}[0]")


def bits(token):
    name = token[1:] if token.startswith("\\") else token
    return name


def split_constant(text):
    match = re.match(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text)
    width = int(match.group(1))
    value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
    return [f"const{(value >> index) & 1}" for index in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.widths = {}
        for statement in text.split(";"):
            self.parse(statement)

    def expand(self, tokens):
        nets = []
        for token in tokens:
            if token in "{},":
                continue
            if "'" in token:
                nets.extend(split_constant(token))
                continue
            name = bits(token)
            if name in self.widths and "[" not in name:
                low, high = self.widths[name]
                nets.extend(f"{name}[{index}]" for index in range(high, low - 1, -1))
            else:
                nets.append(name)
        return nets

    def parse(self, statement):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "endmodule"):
            return
        if tokens[0] in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[3]), int(rest[1]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = bits(token)
                if width:
                    self.widths[name] = (min(width), max(width))
                if tokens[0] != "wire":
                    names = [name] if not width else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                    for net in names:
                        self.ports[net] = tokens[0]
            return
        if tokens[0] == "assign":
            raise SystemExit(f"cone: unexpected assign in netlist: {statement.strip()[:80]}")
        master, name = tokens[0], bits(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                inner = []
                index += 2
                while True:
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    inner.append(token)
                    index += 1
                pins[pin] = self.expand(inner)
            index += 1
        self.cells[name] = (master, pins)


def build(netlist, directions):
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            if pin_direction(directions, master, pin) == "OUTPUT":
                for position, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 else f"{pin}[{position}]"
                    drivers[net] = (name, label)
    return drivers


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "0", expression))
    if "'" in expression:
        raise SystemExit(f"cone: postfix negation not handled in {text}")
    return compile(expression.strip(), text, "eval")


def simulate(netlist, drivers, directions, functions, width):
    # Register, macro and port outputs are free inputs, named alike in both
    # netlists, so that equal functions give equal values
    ones = (1 << width) - 1
    compiled = {}
    values = {}

    # Each free input takes blocks of patterns at several biases, so that
    # wide decodes (an address equal to 0, say) are hit as well
    biases = (0.5, 0.9, 0.1, 0.98, 0.02, 0.75, 0.25, 0.5)
    block = width // len(biases)

    def free(label):
        random = Random(label)
        result = 0
        for index, bias in enumerate(biases):
            word = 0
            for bit in range(block):
                if random.random() < bias:
                    word |= 1 << bit
            result |= word << (index * block)
        return result

    def value(net):
        if net in values:
            return values[net]
        if net.startswith("const"):
            result = ones if net == "const1" else 0
        elif net in drivers:
            name, pin = drivers[net]
            master, pins = netlist.cells[name]
            if is_register(master) or master in MACROS or pin not in functions.get(master, {}):
                result = free(f"{name}/{pin}")
            else:
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(functions[master][pin])
                scope = {"ONES": ones}
                for input_pin, nets in pins.items():
                    if pin_direction(directions, master, input_pin) == "INPUT":
                        scope[input_pin] = value(nets[0])
                result = eval(compiled[key], {"__builtins__": {}}, scope) & ones
        elif netlist.ports.get(net) == "input":
            result = free(f"port:{net}")
        else:
            raise SystemExit(f"cone: net {net} has no driver")
        values[net] = result
        return result

    registers = {}
    for name, (master, pins) in netlist.cells.items():
        if is_register(master):
            registers[name] = (master, {pin: value(nets[0]) for pin, nets in sorted(pins.items())
                                        if pin_direction(directions, master, pin) == "INPUT"})
    for net in list(drivers) + [net for net, direction in netlist.ports.items() if direction == "input"]:
        value(net)
    return registers, values


def cone(netlist, drivers, directions, functions, roots, reusable):
    cells = []
    boundary = set()
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net.startswith("const") or net in reusable:
            boundary.add(net)
            continue
        if net not in drivers:
            boundary.add(net)
            continue
        name, pin = drivers[net]
        master, pins = netlist.cells[name]
        if is_register(master) or master in MACROS or pin not in functions.get(master, {}):
            boundary.add(net)
            continue
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        for input_pin, nets in pins.items():
            if pin_direction(directions, master, input_pin) == "INPUT":
                stack.append(nets[0])
    return cells, boundary


def tcl_word(text):
    return "{" + text + "}"


MACROS = {"nlm_tile"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    directions = read_lef_directions(args.lef)

    # Read both netlists
    print(f"cone: reading {args.frozen}", flush=True)
    frozen = Netlist(args.frozen)
    print(f"cone: reading {args.patched}", flush=True)
    patched = Netlist(args.patched)
    for netlist in (frozen, patched):
        for master, _pins in netlist.cells.values():
            if master not in directions:
                raise SystemExit(f"cone: no LEF pins for {master}")

    # Compare each register's next-state function on random patterns. A
    # register that matches on every pattern keeps its frozen cone, and the
    # equivalence check of the final netlist proves the whole result.
    frozen_drivers = build(frozen, directions)
    patched_drivers = build(patched, directions)
    functions = read_liberty_functions(args.liberty)
    frozen_registers, frozen_values = simulate(frozen, frozen_drivers, directions, functions, args.patterns)
    patched_registers, patched_values = simulate(patched, patched_drivers, directions, functions, args.patterns)
    removed = sorted(set(frozen_registers) - set(patched_registers))
    added = sorted(set(patched_registers) - set(frozen_registers))
    changed = sorted(name for name in set(frozen_registers) & set(patched_registers)
                     if frozen_registers[name][1] != patched_registers[name][1])
    print(f"cone: {len(patched_registers)} registers, {len(changed)} changed, {len(added)} added, "
          f"{len(removed)} removed", flush=True)
    if removed:
        raise SystemExit(f"cone: registers removed by the patch, not handled: {' '.join(removed)}")
    if not changed and not added:
        raise SystemExit("cone: the patched netlist changes no register")

    # Collect the fan-in cones of the changed and added registers
    roots = {}
    for name in changed + added:
        master, pins = patched.cells[name]
        for pin, nets in pins.items():
            if pin_direction(directions, master, pin) == "INPUT" and pin != "CLK":
                if name in changed and frozen_registers[name][1].get(pin) == patched_registers[name][1].get(pin):
                    continue
                roots[(name, pin)] = nets[0]
    # Signals that the routed top already has are taken from it: a net of the
    # routed netlist with the same values on every pattern. The routed
    # netlist is simulated itself, since repair moved inversions between its
    # cells, so a synthesized cell's name no longer tells its function.
    print(f"cone: reading {args.routed}", flush=True)
    routed = Netlist(args.routed)
    routed.cells = {name: cell for name, cell in routed.cells.items() if cell[1]}
    for master, _pins in routed.cells.values():
        if master not in directions:
            raise SystemExit(f"cone: no LEF pins for {master}")
    routed_drivers = build(routed, directions)
    _routed_registers, routed_values = simulate(routed, routed_drivers, directions, functions, args.patterns)
    routed_by_value = {}
    for net in sorted(routed_values, key=lambda net: (net not in routed.ports, net)):
        if net.startswith("const"):
            continue
        if routed.ports.get(net) == "input":
            reference = ["port", net]
        elif net in routed_drivers and "[" not in routed_drivers[net][1]:
            reference = ["pin", *routed_drivers[net]]
        else:
            continue
        routed_by_value.setdefault(routed_values[net], reference)
    reusable = {}
    for net, net_value in patched_values.items():
        if net_value in routed_by_value and net not in roots.values():
            reusable[net] = routed_by_value[net_value]
    cells, boundary = cone(patched, patched_drivers, directions, functions, roots.values(), reusable)
    internal = set()
    for name in cells:
        master, pins = patched.cells[name]
        for pin, nets in pins.items():
            internal.update(nets)
    print(f"cone: {len(cells)} cells in the changed cones, {len(boundary)} boundary nets", flush=True)

    # Map each boundary net to what drives it in both netlists
    def boundary_ref(net):
        if net.startswith("const"):
            return ["const", net[5:]]
        if net in reusable:
            return reusable[net]
        if net in patched_drivers:
            name, pin = patched_drivers[net]
            if name in added:
                return ["new", name, pin]
            return ["pin", name, pin]
        if patched.ports.get(net) == "input":
            return ["port", net]
        raise SystemExit(f"cone: boundary net {net} has no driver")

    net_names = {}
    def net_ref(net):
        if net in boundary or net.startswith("const"):
            return boundary_ref(net)
        if net not in net_names:
            net_names[net] = f"eco1_net_{len(net_names)}"
        return ["net", net_names[net]]

    with open(args.tcl, "w") as stream:
        stream.write("# Generated by flow/nlm_top_eco1/cone.py from the frozen and the patched netlists\n")
        stream.write("set cone_cells {\n")
        for index, name in enumerate(cells):
            master, pins = patched.cells[name]
            connections = " ".join(f"{tcl_word(pin)} {tcl_word(' '.join(net_ref(nets[0])))}"
                                   for pin, nets in sorted(pins.items()))
            stream.write(f"    {{eco1_cell_{index} {master} {{{connections}}}}}\n")
        stream.write("}\n")
        stream.write("set cone_registers {\n")
        for name in changed + added:
            master, pins = patched.cells[name]
            kind = "added" if name in added else "changed"
            connections = " ".join(f"{tcl_word(pin)} {tcl_word(' '.join(net_ref(pins[pin][0])))}"
                                   for pin in sorted(pins)
                                   if (name, pin) in roots)
            stream.write(f"    {{{tcl_word(name)} {kind} {master} {{{connections}}}}}\n")
        stream.write("}\n")

    with open(args.report, "w") as stream:
        stream.write(f"registers {len(patched_registers)}\n")
        for name in changed:
            stream.write(f"changed {name}\n")
        for name in added:
            stream.write(f"added {name}\n")
        stream.write(f"cone_cells {len(cells)}\n")
        for index, name in enumerate(cells):
            stream.write(f"cell eco1_cell_{index} {name} {patched.cells[name][0]}\n")
        for net in sorted(boundary):
            stream.write(f"boundary {' '.join(boundary_ref(net))}\n")
    print(f"cone: wrote {args.tcl} and {args.report}", flush=True)


if __name__ == "__main__":
    sys.exit(main())

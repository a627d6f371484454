#!/usr/bin/env python3
"""Faulty copies of the routed top netlist."""

import argparse
import csv
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*_ASAP7_75t_\w+$")


def parse(netlist):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(netlist):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.rstrip()
        cells[name] = {"master": master, "pins": pins, "span": match.span(3)}
        if "Y" in pins:
            drivers[pins["Y"]] = name
    return cells, drivers


def verilog_name(record_name):
    name = re.sub(r"\\(.)", r"\1", record_name)
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def reconnect(netlist, cell, pin, net):
    start, end = cell["span"]
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", netlist[start:end])
    if count != 1:
        sys.exit(f"break_netlist: pin {pin} found {count} times")
    return netlist[:start] + body + netlist[end:]


def source_net(net, cells, drivers):
    """Follow a net back through buffers and inverters to the net it starts from."""
    while net in drivers and PASS_THROUGH.match(cells[drivers[net]]["master"]):
        net = cells[drivers[net]]["pins"]["A"]
    return net


def break_chain(netlist, cells, args):
    # Find the three flops in the chain record
    flops = {}
    with open(args.chains) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            position = int(row["position"])
            if row["chain"] == args.chain and args.position - 1 <= position <= args.position + 1:
                flops[position] = cells[verilog_name(row["instance"])]
    if len(flops) != 3:
        sys.exit(f"break_netlist: {args.chain} has no positions around {args.position}")

    # Feed the next flop from the input of the middle one
    middle = flops[args.position]
    net = middle["pins"]["SI"]
    netlist = reconnect(netlist, flops[args.position + 1], "SI", net)
    print(f"break_netlist: flop {args.position} of {args.chain} bypassed, SI of flop {args.position + 1} now on {net}")
    return netlist


def bypass_gate(netlist, cells, drivers):
    # Walk back from pwr_req to the first gate with two inputs
    gate_name = drivers.get(source_net("pwr_req", cells, drivers))
    if gate_name is None:
        sys.exit("break_netlist: no gate drives pwr_req")
    gate = cells[gate_name]
    inputs = {pin: net for pin, net in gate["pins"].items() if pin != "Y"}
    forced = [pin for pin, net in inputs.items() if source_net(net, cells, drivers) == "test_mode"]
    others = [pin for pin in inputs if pin not in forced]
    if len(forced) != 1 or not others:
        sys.exit(f"break_netlist: {gate_name} ({gate['master']}) is not a gate of test_mode and the register")

    # Tie the test_mode input to the register's input, so the gate follows the register alone
    net = inputs[others[0]]
    netlist = reconnect(netlist, gate, forced[0], net)
    print(f"break_netlist: {gate_name} ({gate['master']}) pin {forced[0]}, fed from test_mode, moved to {net}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", required=True, choices=["chain", "pwr_req"])
    parser.add_argument("--chains", help="chain record of the top")
    parser.add_argument("--chain", default="scan_in[9]")
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        netlist = stream.read()
    cells, drivers = parse(netlist)
    print(f"break_netlist: {len(cells)} cells in {args.netlist}")

    if args.fault == "chain":
        if not args.chains:
            sys.exit("break_netlist: --chains is needed for a chain fault")
        netlist = break_chain(netlist, cells, args)
    else:
        netlist = bypass_gate(netlist, cells, drivers)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(netlist)
    print(f"break_netlist: wrote {args.out}")


if __name__ == "__main__":
    main()

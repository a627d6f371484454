#!/usr/bin/env python3
"""SRAM data pin cut in a copy of the tile netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", default="g_hist[2].u_bank.u_mem")
    parser.add_argument("--pin", choices=("wd_in", "rd_out"), default="wd_in")
    parser.add_argument("--bit", type=int, default=37)
    parser.add_argument("--float", action="store_true", help="leave a cut read bit's net undriven")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # Find the instance and its connection to the pin
    escaped = "\\" + args.instance if not re.fullmatch(r"\w+", args.instance) else args.instance
    start = text.find(f" {escaped} ")
    if start < 0:
        sys.exit(f"cut_sram_data: no instance {args.instance} in {args.netlist}")
    end = text.find(");", start)
    pin = re.compile(rf"\.{args.pin}\(\{{([^}}]*)\}}\)")
    found = pin.search(text, start, end)
    if not found:
        sys.exit(f"cut_sram_data: {args.instance} has no bus on {args.pin}")
    nets = [net.strip() for net in found.group(1).split(",")]
    if not 0 <= args.bit < len(nets):
        sys.exit(f"cut_sram_data: {args.pin} of {args.instance} has {len(nets)} bits")

    # Tie a write bit low, or move a read bit to a new wire and tie its net low.
    # A floating read net is also possible, but its unknowns reach the control
    # logic and slow the run down about fifteen times.
    position = len(nets) - 1 - args.bit
    net = nets[position]
    nets[position] = "1'b0" if args.pin == "wd_in" else "cut_sram_open"
    bus = ",\n    ".join(nets)
    text = text[:found.start(1)] + bus + text[found.end(1):]
    if args.pin == "rd_out":
        header = text.find(");") + 2
        tie = "" if args.float else f"\n assign {net} = 1'b0;"
        text = text[:header] + "\n wire cut_sram_open;" + tie + text[header:]
    if not re.search(rf"\b{re.escape(net)}\b", text):
        sys.exit(f"cut_sram_data: net {net} is gone from the copy")
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"cut_sram_data: {args.instance} {args.pin}[{args.bit}] cut from net {net}, copy in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Steady window of the workload run"""
import argparse
import re
import sys

LINE = re.compile(r"PROBE (in|out) frame (\d+) row (\d+) first ([\d.]+) last ([\d.]+)(?: tile0 ([-\d.]+) ([-\d.]+))?")


# Rows 3 and 4 of the middle frame are the only rows whose 7x7 window lies
# inside an 8-row frame. A tile starts row r once input row r+4 is complete,
# so the window is moved back from the result beats by the release-to-result
# latency, measured on row 0.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()
    rows = {}
    text = open(args.log).read()
    if "BENCH PASS" not in text:
        sys.exit("window: the workload run did not pass")
    for match in LINE.finditer(text):
        kind, frame, row = match.group(1), int(match.group(2)), int(match.group(3))
        rows[(kind, frame, row)] = [float(match.group(4)), float(match.group(5))]
    for key in [("out", 1, 0), ("out", 1, 3), ("out", 1, 4)] + [("in", f, r) for f in range(3) for r in range(8)]:
        if key not in rows:
            sys.exit(f"window: no probe line for {key}")
    for f in range(3):
        for r in range(8):
            first, last = rows[("in", f, r)]
            print(f"input frame {f} row {r}: {first:.1f} to {last:.1f} ns ({last - first + 1:.0f} cycles)")
    for f in range(3):
        for r in range(8):
            if ("out", f, r) in rows:
                first, last = rows[("out", f, r)]
                print(f"output frame {f} row {r}: {first:.1f} to {last:.1f} ns")
    latency = rows[("out", 1, 0)][0] - rows[("in", 1, 4)][1]
    if not 0 < latency < 1280:
        sys.exit(f"window: release-to-result latency {latency:.1f} ns is out of range")
    print(f"release to first result: {latency:.1f} ns")
    start = rows[("out", 1, 3)][0] - latency
    end = rows[("out", 1, 4)][1] - latency
    # input beats inside the window: every row that overlaps it must be at the burst
    busy = 0.0
    for f in range(3):
        for r in range(8):
            first, last = rows[("in", f, r)]
            if last - first + 1 > 320 * 4 + 0.5:
                sys.exit(f"window: input row {f}/{r} took {last - first + 1:.0f} cycles, not the burst's 1280")
            busy += max(0.0, min(last + 1, end) - max(first, start))
    share = busy / (end - start)
    print(f"input at the row burst over {100 * share:.1f}% of the window")
    print(f"window from_ns {start:.0f} to_ns {end:.0f} ({end - start:.0f} ns)")
    if share < 0.95:
        sys.exit("window: input is not at the row burst over the window")


if __name__ == "__main__":
    main()

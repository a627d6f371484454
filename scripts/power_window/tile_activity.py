#!/usr/bin/env python3
"""Toggle counts of two tiles in a dump"""
import collections
import sys


# Count value changes of every bit of every variable under each tile's scope,
# by unit (the first scope below the tile), and compare the two tiles.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tile_activity.py DUMP TILE_A TILE_B")
    dump, tiles = sys.argv[1], sys.argv[2:]
    owners = {}
    widths = {}
    scope = []
    values = {}
    counts = {tile: collections.Counter() for tile in tiles}
    started = False
    with open(dump) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not started:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    code, width = words[3], int(words[2])
                    for tile in tiles:
                        if tile in scope:
                            below = scope[scope.index(tile) + 1:]
                            unit = below[0] if below else "(tile level)"
                            owners.setdefault(code, []).append((tile, unit))
                            widths[code] = width
                elif words[0] == "$enddefinitions":
                    started = True
                continue
            head = words[0]
            if head[0] in "#$":
                continue
            if head[0] in "bBrR":
                value, code = head[1:], words[1]
            else:
                value, code = head[0], head[1:]
            if code not in owners:
                continue
            old = values.get(code)
            values[code] = value
            if old is None:
                continue
            width = widths[code]
            new_bits, old_bits = value.rjust(width, "0"), old.rjust(width, "0")
            changed = sum(1 for a, b in zip(new_bits, old_bits) if a != b)
            for tile, unit in owners[code]:
                counts[tile][unit] += changed
    if not started or not any(counts[t] for t in tiles):
        sys.exit("tile_activity: no value changes of the tiles in the dump")
    first, second = tiles
    print(f"{'unit':<22} {first:>10} {second:>10} {'ratio':>7}")
    for unit in sorted(set(counts[first]) | set(counts[second]), key=lambda u: -counts[second][u]):
        a, b = counts[first][unit], counts[second][unit]
        ratio = f"{b / a:.3f}" if a else "-"
        print(f"{unit:<22} {a:>10} {b:>10} {ratio:>7}")
    a, b = sum(counts[first].values()), sum(counts[second].values())
    print(f"{'all':<22} {a:>10} {b:>10} {b / a:>7.3f}")


if __name__ == "__main__":
    main()

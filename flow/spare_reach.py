#!/usr/bin/env python3
"""Distance from each register to the nearest spare-cell island, from a placed DEF"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    # Read the placed components
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    islands = collections.defaultdict(list)
    registers = []
    for name, master, x, y in placed.findall(section):
        point = (int(x) / units, int(y) / units)
        if name.startswith("spare_"):
            islands[name.split("_")[1]].append(point)
        elif master.startswith(("SDFH", "DFF")):
            registers.append((name, point))
    if not islands or not registers:
        sys.exit(f"spare_reach: FAIL {len(islands)} islands and {len(registers)} registers in {args.def_file}")

    # Take each island at the middle of its cells
    centres = {}
    for island, points in sorted(islands.items()):
        centres[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        print(f"spare_reach: island {island} at {centres[island][0]:.1f} {centres[island][1]:.1f} um, "
              f"{len(points)} cells")

    # Measure the Manhattan distance from each register to its nearest island
    worst = (0.0, "", "")
    served = collections.Counter()
    for name, (x, y) in registers:
        island, distance = min(((key, abs(x - cx) + abs(y - cy)) for key, (cx, cy) in centres.items()),
                               key=lambda item: item[1])
        served[island] += 1
        if distance > worst[0]:
            worst = (distance, name, island)
    for island in sorted(centres):
        print(f"spare_reach: island {island} nearest to {served[island]} registers")
    print(f"spare_reach: {len(registers)} registers, farthest {worst[0]:.1f} um (Manhattan) "
          f"from island {worst[2]}: {worst[1]}")


if __name__ == "__main__":
    main()

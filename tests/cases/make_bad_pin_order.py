#!/usr/bin/env python3
"""Bad DEF case for the pin order comparison"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--edge-pin", default="enq_valid", help="pin to move to the opposite edge")
    parser.add_argument("--layer-pin", default="rsp_data[0]", help="pin to move to another layer")
    parser.add_argument("--layer", default="M6", help="layer that the layer pin is moved to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Keep the header, die area and pins; the rest of the layout plays no part in the table
    kept = []
    die = None
    inside = False
    current = None
    flipped = None
    relayered = None
    with open(args.def_path) as handle:
        for line in handle:
            if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line):
                kept.append(line)
                if line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS"):
                inside = True
                kept.append(line)
            elif inside:
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    current = start.group(1)
                place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if current == args.edge_pin and place and die:
                    # Mirror the pin across the die, onto the edge opposite the nearest one
                    left, bottom, right, top = die
                    x, y = int(place.group(2)), int(place.group(3))
                    if min(x - left, right - x) <= min(y - bottom, top - y):
                        x = left + right - x
                    else:
                        y = bottom + top - y
                    line = line[:place.start(2)] + f"{x} {y}" + line[place.end(3):]
                    flipped = (place.group(2), place.group(3), x, y)
                layer = re.search(r"\+ LAYER (\S+)", line)
                if current == args.layer_pin and layer:
                    if layer.group(1) == args.layer:
                        sys.exit(f"make_bad_pin_order: {args.layer_pin} is already on {args.layer}")
                    relayered = layer.group(1)
                    line = line[:layer.start(1)] + args.layer + line[layer.end(1):]
                kept.append(line)
                if line.startswith("END PINS"):
                    break
    if die is None:
        sys.exit(f"make_bad_pin_order: no die area in {args.def_path}")
    if flipped is None:
        sys.exit(f"make_bad_pin_order: no placed pin {args.edge_pin} in {args.def_path}")
    if relayered is None:
        sys.exit(f"make_bad_pin_order: no pin shape of {args.layer_pin} in {args.def_path}")
    kept.append("END DESIGN\n")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(kept))
    print(f"make_bad_pin_order: {args.edge_pin} moved from ({flipped[0]} {flipped[1]}) to ({flipped[2]} {flipped[3]}), "
          f"{args.layer_pin} from {relayered} to {args.layer}; wrote {out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Bad DEF case for the pin order comparison"""

import argparse
import re
import sys

from make_bad_pins import PLACE, pin_section, write


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--edge-pin", default="enq_valid", help="pin to move to the opposite edge")
    parser.add_argument("--layer-pin", default="rsp_data[0]", help="pin to move to another layer")
    parser.add_argument("--layer", default="M6", help="layer that the layer pin is moved to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flipped = []
    relayered = []

    def edit(pin, line, die):
        # Mirror the edge pin across the die, onto the edge opposite the nearest one
        place = PLACE.search(line)
        if pin == args.edge_pin and place and die:
            left, bottom, right, top = die
            x, y = int(place.group(2)), int(place.group(3))
            if min(x - left, right - x) <= min(y - bottom, top - y):
                x = left + right - x
            else:
                y = bottom + top - y
            flipped.append((place.group(2), place.group(3), x, y))
            line = line[:place.start(2)] + f"{x} {y}" + line[place.end(3):]

        # Put the layer pin's shape on another layer
        layer = re.search(r"\+ LAYER (\S+)", line)
        if pin == args.layer_pin and layer:
            if layer.group(1) == args.layer:
                sys.exit(f"make_bad_pin_order: {args.layer_pin} is already on {args.layer}")
            relayered.append(layer.group(1))
            line = line[:layer.start(1)] + args.layer + line[layer.end(1):]
        return line

    kept = pin_section(args.def_path, edit)
    if not flipped:
        sys.exit(f"make_bad_pin_order: no placed pin {args.edge_pin} in {args.def_path} or no die area")
    if not relayered:
        sys.exit(f"make_bad_pin_order: no pin shape of {args.layer_pin} in {args.def_path}")
    write(args.out, kept)
    old_x, old_y, x, y = flipped[0]
    print(f"make_bad_pin_order: {args.edge_pin} moved from ({old_x} {old_y}) to ({x} {y}), "
          f"{args.layer_pin} from {relayered[0]} to {args.layer}; wrote {args.out}")


if __name__ == "__main__":
    main()

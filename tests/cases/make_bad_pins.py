#!/usr/bin/env python3
"""Bad DEF case for the pin table comparison: one pin moved along its edge"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", default="deq_data[63]")
    parser.add_argument("--step", type=int, default=768, help="database units to move the pin by")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Keep the header, die area and pins; the rest of the layout plays no part in the table
    kept = []
    inside = False
    moved = None
    with open(args.def_path) as handle:
        for line in handle:
            if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line):
                kept.append(line)
            elif line.startswith("PINS"):
                inside = True
                kept.append(line)
            elif inside:
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    current = start.group(1)
                if current == args.pin:
                    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                    if place:
                        x, y = int(place.group(2)), int(place.group(3))
                        # Move along the edge: in x on the south edge, in y on the west and east edges
                        if y < args.step:
                            x += args.step
                        else:
                            y += args.step
                        line = line[:place.start(2)] + f"{x} {y}" + line[place.end(3):]
                        moved = (place.group(2), place.group(3), x, y)
                kept.append(line)
                if line.startswith("END PINS"):
                    break
    if moved is None:
        sys.exit(f"make_bad_pins: no placed pin {args.pin} in {args.def_path}")
    kept.append("END DESIGN\n")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(kept))
    print(f"make_bad_pins: {args.pin} moved from ({moved[0]} {moved[1]}) to ({moved[2]} {moved[3]}); wrote {out}")


if __name__ == "__main__":
    main()

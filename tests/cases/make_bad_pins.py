#!/usr/bin/env python3
"""Bad DEF case for the pin table comparison: one pin moved along its edge"""

import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def pin_section(def_path, edit):
    """Header, die area and pins of a DEF, each pin line passed through edit(pin, line, die)"""
    kept = []
    die = None
    inside = False
    current = None
    with open(def_path) as handle:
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
                kept.append(edit(current, line, die))
                if line.startswith("END PINS"):
                    break
    kept.append("END DESIGN\n")
    return kept


def write(out, kept):
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(kept))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", default="deq_data[63]")
    parser.add_argument("--step", type=int, default=768, help="database units to move the pin by")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Move the pin along its edge: in x on the south edge, in y on the west and east edges
    moved = []

    def edit(pin, line, die):
        place = PLACE.search(line)
        if pin != args.pin or not place:
            return line
        x, y = int(place.group(2)), int(place.group(3))
        if y < args.step:
            x += args.step
        else:
            y += args.step
        moved.append((place.group(2), place.group(3), x, y))
        return line[:place.start(2)] + f"{x} {y}" + line[place.end(3):]

    kept = pin_section(args.def_path, edit)
    if not moved:
        sys.exit(f"make_bad_pins: no placed pin {args.pin} in {args.def_path}")
    write(args.out, kept)
    old_x, old_y, x, y = moved[0]
    print(f"make_bad_pins: {args.pin} moved from ({old_x} {old_y}) to ({x} {y}); wrote {args.out}")


if __name__ == "__main__":
    main()

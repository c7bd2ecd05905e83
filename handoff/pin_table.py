#!/usr/bin/env python3
# Pin table of a final DEF, and the comparison of two tables

import argparse
import re
import sys

HEADER = "# Pins of balingen_mmu, written by handoff/pin_table.py from the final DEF. Positions are shape centres in um from the die's lower left corner."
COLUMNS = "name direction edge layer x y width height"


def read_pins(path):
    units = None
    die = None
    pins = []
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if start:
                    pin = {"name": start.group(1), "direction": "-", "shapes": [], "place": None}
                    pins.append(pin)
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction and pin:
                    pin["direction"] = direction.group(1).lower()
                shape = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape and pin:
                    pin["shapes"].append((shape.group(1),) + tuple(int(value) for value in shape.groups()[1:]))
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place and pin:
                    pin["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or die is None or not pins:
        sys.exit(f"pin_table: FAIL {path} has no units, die area or pins")
    return units, die, pins


def oriented(x1, y1, x2, y2, orientation):
    # Shapes are given about the pin's place; turn them as its orientation says
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    if orientation not in turns:
        sys.exit(f"pin_table: FAIL unknown pin orientation {orientation}")
    ax, ay = turns[orientation](x1, y1)
    bx, by = turns[orientation](x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def rows(path):
    units, die, pins = read_pins(path)
    left, bottom, right, top = die
    table = []
    for pin in pins:
        if not pin["place"]:
            sys.exit(f"pin_table: FAIL pin {pin['name']} is not placed")
        x, y, orientation = pin["place"]
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            sx1, sy1, sx2, sy2 = oriented(x1, y1, x2, y2, orientation)
            sx1, sy1, sx2, sy2 = sx1 + x, sy1 + y, sx2 + x, sy2 + y
            edges = [name for name, touches in (("west", sx1 <= left), ("east", sx2 >= right),
                                                  ("south", sy1 <= bottom), ("north", sy2 >= top)) if touches]
            edge = edges[0] if len(edges) == 1 else ("area" if not edges else "corner")
            table.append((pin["name"], pin["direction"], edge, layer,
                          f"{(sx1 + sx2) / 2 / units:.3f}", f"{(sy1 + sy2) / 2 / units:.3f}",
                          f"{(sx2 - sx1) / units:.3f}", f"{(sy2 - sy1) / units:.3f}"))
    return sorted(table, key=lambda row: (row[0], row[3], float(row[4]), float(row[5])))


def write(arguments):
    table = rows(arguments.def_path)
    with open(arguments.out, "w") as handle:
        # A committed table says first how it was made, so that nobody edits it by hand
        if arguments.note:
            if "\n" in arguments.note:
                sys.exit("pin_table: FAIL the note must be one line")
            handle.write(f"# {arguments.note}\n")
        handle.write(HEADER + "\n")
        handle.write(COLUMNS + "\n")
        for row in table:
            handle.write(" ".join(row) + "\n")
    counts = {}
    for row in table:
        counts[row[2]] = counts.get(row[2], 0) + 1
    print(f"pin_table: {arguments.out}: {len(table)} shapes of {len({row[0] for row in table})} pins, "
          + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))


def read_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    # A note line ahead of the header, as a committed table has, plays no part in the comparison
    if lines and lines[0].startswith("# ") and lines[0] != HEADER:
        lines = lines[1:]
    if len(lines) < 2 or lines[0] != HEADER or lines[1] != COLUMNS:
        sys.exit(f"pin_table: FAIL {path} is not a pin table of this script")
    table = {}
    for line in lines[2:]:
        fields = line.split()
        table.setdefault(fields[0], []).append(" ".join(fields[1:]))
    return table


def compare(arguments):
    first = read_table(arguments.first)
    second = read_table(arguments.second)
    problems = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            problems.append(f"{name} only in {arguments.first}")
        elif name not in first:
            problems.append(f"{name} only in {arguments.second}")
        elif first[name] != second[name]:
            problems.append(f"{name} is {' / '.join(first[name])} in {arguments.first} and {' / '.join(second[name])} in {arguments.second}")
    if problems:
        print(f"FAIL pins: {len(problems)} of {len(set(first) | set(second))} pins differ")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"PASS pins: the {len(first)} pins of {arguments.first} and {arguments.second} are identical")
    return 0


# Pins on an edge are ordered along it: up the west and east edges, left to right on the south and north
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}


def shapes(table):
    pins = {}
    for name, entries in table.items():
        for entry in entries:
            fields = entry.split()
            if len(fields) != 7:
                sys.exit(f"pin_table: FAIL unreadable row of {name}: {entry}")
            direction, edge, layer, x, y = fields[:5]
            pins.setdefault(name, []).append((direction, edge, layer, float(x), float(y)))
    return pins


def edge_order(pins, edge, names):
    placed = [(shape[3 + ALONG[edge]], name) for name in names for shape in pins[name] if shape[1] == edge]
    return [name for _, name in sorted(placed)]


def common_run(first, second):
    # Longest common subsequence; the pins outside it are the ones out of order
    lengths = [[0] * (len(second) + 1) for _ in range(len(first) + 1)]
    for i in range(len(first) - 1, -1, -1):
        for j in range(len(second) - 1, -1, -1):
            lengths[i][j] = lengths[i + 1][j + 1] + 1 if first[i] == second[j] else max(lengths[i + 1][j], lengths[i][j + 1])
    kept = set()
    i = j = 0
    while i < len(first) and j < len(second):
        if first[i] == second[j]:
            kept.add((i, j))
            i, j = i + 1, j + 1
        elif lengths[i + 1][j] >= lengths[i][j + 1]:
            i += 1
        else:
            j += 1
    return {first[i] for i, _ in kept}


def neighbours(sequence, name):
    index = sequence.index(name)
    before = sequence[index - 1] if index > 0 else "the corner"
    after = sequence[index + 1] if index + 1 < len(sequence) else "the corner"
    return f"between {before} and {after}"


def order(arguments):
    first = shapes(read_table(arguments.first))
    second = shapes(read_table(arguments.second))
    for path, pins in ((arguments.first, first), (arguments.second, second)):
        if not pins:
            sys.exit(f"pin_table: FAIL {path} lists no pins")
    problems = []

    # Compare each pin's direction, edges and layers
    for name in sorted(set(first) | set(second)):
        if name not in second:
            problems.append(f"{name} only in {arguments.first}")
            continue
        if name not in first:
            problems.append(f"{name} only in {arguments.second}")
            continue
        found = []
        for label, column in (("direction", 0), ("edge", 1), ("layer", 2)):
            values = [" / ".join(sorted({shape[column] for shape in pins[name]})) for pins in (first, second)]
            if values[0] != values[1]:
                found.append(f"{name} {label}: {values[0]} in {arguments.first}, {values[1]} in {arguments.second}")
        pairs = [" / ".join(sorted({f"{shape[1]} {shape[2]}" for shape in pins[name]})) for pins in (first, second)]
        if not found and pairs[0] != pairs[1]:
            found.append(f"{name} edges and layers: {pairs[0]} in {arguments.first}, {pairs[1]} in {arguments.second}")
        problems += found

    # Compare the order along each edge of the pins that both tables put on it. Shapes away from
    # the edges (the supply stripes) have no place in an order, and their number and pitch follow
    # the outline, so they are compared above by name, direction, edge and layer only.
    for edge in ALONG:
        names = {name for name in set(first) & set(second)
                 if any(shape[1] == edge for shape in first[name]) and any(shape[1] == edge for shape in second[name])}
        sequences = [edge_order(pins, edge, names) for pins in (first, second)]
        kept = common_run(*sequences)
        moved = [name for name in sequences[0] if name not in kept]
        for name in moved:
            problems.append(f"{name} order on the {edge} edge: {neighbours(sequences[0], name)} in {arguments.first}, "
                            f"{neighbours(sequences[1], name)} in {arguments.second}")
        print(f"{edge}: {len(sequences[0])} pins, {len(moved)} out of order")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL pin order: {len(problems)} differences between {arguments.first} and {arguments.second}")
        return 1
    print(f"PASS pin order: the {len(first)} pins of {arguments.first} and {arguments.second} agree in name, direction, "
          "edge, layer and order along each edge")
    return 0


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    writing = kinds.add_parser("write", help="write the pin table of a DEF")
    writing.add_argument("--def", dest="def_path", required=True)
    writing.add_argument("--out", required=True)
    writing.add_argument("--note", help="one line written first as a comment, such as how a committed table was made")
    comparing = kinds.add_parser("compare", help="compare two pin tables")
    comparing.add_argument("first")
    comparing.add_argument("second")
    ordering = kinds.add_parser("order", help="compare two pin tables by name, direction, edge, layer and order")
    ordering.add_argument("first")
    ordering.add_argument("second")
    arguments = parser.parse_args()
    if arguments.kind == "write":
        write(arguments)
        return 0
    if arguments.kind == "order":
        return order(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())

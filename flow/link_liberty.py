#!/usr/bin/env python3
# Slow Liberty with the fast corner's default arcs

import argparse
import gzip
import re

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
KEYS = ("related_pin", "timing_type", "timing_sense", "when")


class Group:
    def __init__(self, text, kind, name, start, body, end):
        self.text = text
        self.kind = kind
        self.name = name
        self.start = start
        self.body = body
        self.end = end

    def children(self, kind=None):
        found = []
        depth = 0
        position = self.body
        pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\{|\}')
        while True:
            match = pattern.search(self.text, position, self.end)
            if not match:
                return found
            token = match.group(0)
            if token == "}":
                depth -= 1
                position = match.end()
            elif token == "{":
                depth += 1
                position = match.end()
            elif depth == 0:
                child = group_at(self.text, match)
                if kind is None or child.kind == kind:
                    found.append(child)
                position = child.end
            else:
                depth += 1
                position = match.end()

    def attribute(self, key):
        text = self.text[self.body:self.end]
        for child in self.children():
            text = text.replace(self.text[child.start:child.end], "")
        match = re.search(r'(?m)^\s*' + key + r'\s*:\s*"?([^";]*)"?\s*;', text)
        return match.group(1).strip() if match else None

    def source(self):
        return self.text[self.start:self.end]


def group_at(text, match):
    depth = 1
    position = match.end()
    while depth:
        brace = re.compile(r'[{}]').search(text, position)
        if not brace:
            raise SystemExit(f"link_liberty: unbalanced group at offset {match.start()}")
        depth += 1 if brace.group(0) == "{" else -1
        position = brace.end()
    line_start = text.rfind("\n", 0, match.start()) + 1
    return Group(text, match.group(1), match.group(2).strip().strip('"'), line_start, match.end(), position)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def library(text):
    match = re.search(r'(library)\s*\(([^()]*)\)\s*\{', text)
    if not match:
        raise SystemExit("link_liberty: no library group")
    return group_at(text, match)


def arc_key(timing):
    return tuple(timing.attribute(key) or "" for key in KEYS)


def arc_name(cell, pin, key):
    related, kind, sense, when = key
    return f"{cell}/{related}->{pin} {kind or 'combinational'} {sense}{' when ' + when if when else ''}"


def pins_of(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = pin
    return pins


def table_values(table):
    match = re.search(r'values\s*\((.*?)\)\s*;', table.source(), re.S)
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[value.strip() for value in row.split(",")] for row in rows]


def table_axes(table):
    return re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', table.source())


def indent_of(group):
    line = group.text[group.start:group.body]
    return line[:len(line) - len(line.lstrip())]


def fastest_table(kind, tables, pad):
    axes = {(table.name, tuple(table_axes(table))) for table in tables}
    if len(axes) != 1:
        return None
    template, indices = axes.pop()
    grids = [table_values(table) for table in tables]
    rows = [[min((grid[row][column] for grid in grids), key=float) for column in range(len(grids[0][row]))]
            for row in range(len(grids[0]))]
    lines = [f"{pad}{kind} ({template}) {{"]
    lines += [f'{pad}  {index} ("{values}");' for index, values in indices]
    lines.append(f"{pad}  values ( \\")
    for number, row in enumerate(rows):
        end = ", \\" if number < len(rows) - 1 else " \\"
        lines.append(f'{pad}    "{", ".join(row)}"{end}')
    lines += [f"{pad}  );", f"{pad}}}"]
    return "\n".join(lines)


def default_group(timing, siblings, pad):
    lines = [f"{pad}timing () {{"]
    for key in ("related_pin", "timing_sense", "timing_type"):
        value = timing.attribute(key)
        lines.append(f'{pad}  {key} : "{value}";' if key == "related_pin" else f"{pad}  {key} : {value};")
    for kind in [child.kind for child in timing.children() if child.kind in TABLES]:
        tables = [table for sibling in siblings for table in sibling.children(kind)]
        if len(tables) < len(siblings) or not tables:
            return None
        text = fastest_table(kind, tables, pad + "  ")
        if text is None:
            return None
        lines.append(text)
    lines.append(f"{pad}}}")
    return "\n".join(lines) + "\n"


def missing_arcs(link_text, corner_text):
    link_cells = {cell.name: cell for cell in library(link_text).children("cell")}
    missing = []
    for cell in library(corner_text).children("cell"):
        if cell.name not in link_cells:
            continue
        link_pins = pins_of(link_cells[cell.name])
        for pin_name, pin in pins_of(cell).items():
            link_pin = link_pins.get(pin_name)
            have = {arc_key(timing) for timing in link_pin.children("timing")} if link_pin else set()
            order = pin.children("timing")
            for position, timing in enumerate(order):
                if arc_key(timing) not in have:
                    before = [arc_key(earlier) for earlier in order[:position]]
                    missing.append((cell.name, pin_name, timing, before))
    return link_cells, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--link", required=True, help="Liberty that links the cells (slow corner)")
    parser.add_argument("--corner", required=True, help="Liberty of the same cells at another corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the corner file's timing groups that the link file lacks
    link_text = read(args.link)
    corner_text = read(args.corner)
    link_cells, missing = missing_arcs(link_text, corner_text)
    print(f"link_liberty: {len(link_cells)} cells in {args.link}, "
          f"{len(missing)} timing groups of {args.corner} missing there")

    # Build each missing default group from the link cell's own groups between the same pins
    inserts = []
    failed = 0
    for cell_name, pin_name, timing, before in missing:
        key = arc_key(timing)
        name = arc_name(cell_name, pin_name, key)
        pin = pins_of(link_cells[cell_name]).get(pin_name)
        siblings = [group for group in pin.children("timing") if group.attribute("related_pin") == key[0]] if pin else []
        conditional = len(siblings) >= 2 and all(group.attribute("when") for group in siblings)
        if key[3] or key[1] not in ("", "combinational") or not conditional:
            print(f"link_liberty: FAIL {name}: only an unconditional combinational arc over conditional ones can be added")
            failed += 1
            continue
        pad = indent_of(siblings[0])
        text = default_group(timing, siblings, pad)
        if text is None:
            print(f"link_liberty: FAIL {name}: the conditional groups' tables differ in template or index")
            failed += 1
            continue
        anchors = [group for group in pin.children("timing") if arc_key(group) in before]
        if anchors:
            inserts.append((anchors[-1].end, "\n" + text.rstrip("\n")))
        else:
            inserts.append((siblings[0].start, text))
        print(f"link_liberty: added {name}, the fastest of {len(siblings)} groups point by point")
    if failed:
        raise SystemExit(1)

    # Insert from the end of the file so earlier offsets hold
    text = link_text
    for offset, addition in sorted(inserts, reverse=True):
        text = text[:offset] + addition + text[offset:]

    # Check that every corner group now has its counterpart
    _, still = missing_arcs(text, corner_text)
    for cell_name, pin_name, timing, _ in still:
        print(f"link_liberty: FAIL {arc_name(cell_name, pin_name, arc_key(timing))} still missing")
    if still:
        raise SystemExit(1)

    # Write the copy
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"link_liberty: wrote {args.out}")


if __name__ == "__main__":
    main()

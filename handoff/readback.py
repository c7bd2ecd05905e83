#!/usr/bin/env python3
# Read-back of the hand-off views at a one-instance top

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SESSIONS = ("netlist",) + tuple(f"{mode}_{corner}" for mode in MODES for corner in CORNERS)
CHECKS = (("setup", "slow"), ("hold", "fast"), ("hold", "slow"), ("setup", "fast"))
CHECK_CORNERS = {"slow": "SS", "fast": "FF"}

# Port slack through the model at the top against the block's own, in ps. An input reads a few ps
# off either way: the model's lumped pin capacitance loads the driver whole, where a long wire inside
# the block shields part of it. An output reads worse by the clock reconvergence credit that sign-off
# gives it against the reference register, which is at most that register's late less early arrival.
INPUT_TOLERANCE = 7.0
OUTPUT_OPTIMISM = 1.0


def rtl_ports(files, top):
    # Ports of the top module's ANSI header, one entry a bit
    for path in files:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+%s\b.*?\((.*?)\);" % re.escape(top), text, re.S)
        if not match:
            continue
        header = match.group(1)
        if "#(" in header:
            header = header.split(")", 1)[1]
        ports = []
        direction = None
        width = None
        for item in header.split(","):
            item = item.strip()
            declared = re.match(r"(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)$", item)
            continued = re.match(r"(\w+)$", item)
            if declared:
                direction = declared.group(1)
                width = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
                name = declared.group(4)
            elif continued and direction:
                name = continued.group(1)
            else:
                sys.exit(f"readback: FAIL cannot read the port declaration '{item}' of {top} in {path}")
            if width:
                high, low = width
                step = -1 if high >= low else 1
                ports += [(f"{name}[{bit}]", direction) for bit in range(high, low + step, step)]
            else:
                ports.append((name, direction))
        return ports
    sys.exit(f"readback: FAIL no module {top} in the RTL")


def write_top(ports, path):
    buses = {}
    for name, direction in ports:
        base = name.split("[")[0]
        bit = int(name[len(base) + 1:-1]) if "[" in name else None
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = ["module balingen_mmu_top ("]
    declarations = []
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  balingen_mmu u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in buses))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def top(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = rtl_ports(arguments.rtl, arguments.top)
    (out / "rtl_ports.txt").write_text("".join(f"{name} {direction}\n" for name, direction in ports))
    write_top(ports, out / "balingen_mmu_top.v")
    print(f"readback: {len(ports)} port bits of {arguments.top} from the RTL, one-instance top written")


def read_table(path):
    if not path.exists():
        return None
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def liberty_arcs(path):
    # {pin: set of (related pin, timing type)} of the model's cell
    text = path.read_text()
    cell = text[text.find('cell ("balingen_mmu")'):]
    arcs = {}
    for chunk in re.split(r'\n\s*pin\s*\(\s*"', cell)[1:]:
        name = chunk[:chunk.find('"')]
        found = set()
        for group in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n", chunk, re.S):
            body = group.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            found.add((related.group(1) if related else "-", kind.group(1) if kind else "combinational"))
        arcs[name] = found
    return arcs


def budget_groups(limits, mode, ports):
    # The first entry of the mode with a budget binds each port
    entries = [entry for entry in limits.get("timing", {}).get("port", [])
               if mode in entry.get("modes", list(MODES))
               and any(key in entry for key in ("input_ns", "output_ns", "input_pct", "output_pct"))]
    groups = {}
    for name in ports:
        label = "no budget"
        for entry in entries:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
                if "input_ns" in entry:
                    label = f"{', '.join(entry['name'])}: {entry['input_ns'][1] * 1000:.0f} ps in, {entry['output_ns'][1] * 1000:.0f} ps out"
                else:
                    label = f"{', '.join(entry['name'])}: {entry['input_pct'][1]}% in, {entry['output_pct'][1]}% out"
                break
        groups.setdefault(label, []).append(name)
    return groups


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def check(self, name, problems):
        if problems:
            self.failed.append(name)
            self.say(f"FAIL {name}: " + "; ".join(problems[:12]) + (f"; and {len(problems) - 12} more" if len(problems) > 12 else ""))
        else:
            self.say(f"PASS {name}")


def number(text):
    return None if text == "-" else float(text)


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def report(arguments):
    out = pathlib.Path(arguments.dir)
    views = pathlib.Path(arguments.views)
    block = pathlib.Path(arguments.block)
    limits = tomllib.loads(pathlib.Path(arguments.limits).read_text())
    result = Report()
    result.say(f"Read-back of the {arguments.revision} revision's views in {views}")

    # Sessions: each must load its views and reach its end
    problems = []
    for session in SESSIONS:
        log = out / f"{session}.log"
        text = log.read_text() if log.exists() else ""
        errors = [line.strip() for line in text.splitlines() if re.search(r"\bERROR\b|^Error", line)]
        problems += [f"{session}: {error}" for error in errors]
        if "readback: done" not in text:
            problems.append(f"{session}: did not finish (see {log})")
        for line in text.splitlines():
            if "WARNING" in line:
                result.say(f"  {session}: {line.strip()}")
    result.check("views load", problems)

    # Ports of every view against the RTL's
    rtl = {name: direction for name, direction in read_table(out / "rtl_ports.txt")}
    views_ports = {"netlist": read_table(out / "netlist_ports.txt"), "LEF": read_table(out / "lef_ports.txt")}
    for session in SESSIONS[1:]:
        views_ports[f"Liberty {session}"] = read_table(out / f"lib_ports_{session}.txt")
    problems = []
    supplies = []
    for view, table in views_ports.items():
        if table is None:
            problems.append(f"{view}: no ports read")
            continue
        found = {}
        for row in table:
            if len(row) > 2 and row[2] in ("power", "ground"):
                supplies.append(f"{row[0]} ({row[2]})")
                continue
            found[row[0]] = row[1]
        problems += [f"{name} missing from {view}" for name in rtl if name not in found]
        problems += [f"{name} in {view} but not in the RTL" for name in found if name not in rtl]
        problems += [f"{name} is {found[name]} in {view}, {rtl[name]} in the RTL"
                     for name in rtl if name in found and found[name] != rtl[name]]
    result.check(f"ports ({len(rtl)} signal port bits in RTL, netlist, LEF and the four models; LEF supplies {', '.join(sorted(set(supplies)))})", problems)

    # Physical-only cells in the netlist
    physical = read_table(out / "netlist_physical.txt")
    problems = ["netlist not read"] if physical is None else [f"{count} x {name}" for name, count in physical]
    result.check("netlist without fill, tap and decap cells", problems)

    # Arcs and slack of each port group, through the model at the top and in the block itself
    for mode in MODES:
        arcs = {corner: liberty_arcs(views / f"balingen_mmu_{mode}_{corner}.lib")
                if (views / f"balingen_mmu_{mode}_{corner}.lib").exists() else {} for corner in CORNERS}
        tops = {corner: {row[0]: row for row in read_table(out / f"top_{mode}_{corner}.txt") or []} for corner in CORNERS}
        blocks = {corner: {row[0]: row for row in read_table(block / f"ports_{mode}_{corner}.txt") or []} for corner in CORNERS}
        ports = [name for name in rtl if name in tops["slow"] or name in blocks["slow"]]
        credits = {corner: {row[0]: float(row[3]) - float(row[2]) for row in read_table(block / f"arrivals_{mode}_{corner}.txt") or []}
                   for corner in CORNERS}
        result.say()
        result.say(f"{mode} mode: worst arcs of the models, and worst slack through the model / in the block, in ps")
        result.say(f"  {'group and budget':44s} {'ports':>5s} {'setup':>7s} {'hold':>7s} {'c2o max':>7s} {'c2o min':>7s}"
                   + "".join(f" {f'{check} {CHECK_CORNERS[corner]}':>15s}" for check, corner in CHECKS))
        result.say(f"  {'':44s} {'':>5s} {'SS':>7s} {'FF':>7s} {'SS':>7s} {'FF':>7s}")
        problems = []
        spreads = {(check, corner, direction): [] for check, corner in CHECKS for direction in ("input", "output")}
        for label, names in budget_groups(limits, mode, ports).items():
            # Arcs only of paths between a port and the block's inside, not from an input to an output
            inside = {corner: [name for name in names if name in tops[corner]
                               and tops[corner][name][6 if corner == "slow" else 12] not in rtl] for corner in CORNERS}
            setup = [number(tops["slow"][name][3]) for name in inside["slow"] if rtl[name] == "input"]
            hold = [number(tops["fast"][name][9]) for name in inside["fast"] if rtl[name] == "input"]
            late = [number(tops["slow"][name][4]) for name in inside["slow"] if rtl[name] == "output"]
            early = [number(tops["fast"][name][10]) for name in inside["fast"] if rtl[name] == "output"]
            columns = [worst(setup, max), worst(hold, max), worst(late, max), worst(early, min)]
            slacks = []
            for check, corner in CHECKS:
                field = 2 if check == "setup" else 8
                model = [number(tops[corner][name][field]) for name in names if name in tops[corner]]
                own = [number(blocks[corner][name][field]) for name in names if name in blocks[corner]]
                for name in names:
                    at_top = number(tops[corner][name][field]) if name in tops[corner] else None
                    in_block = number(blocks[corner][name][field]) if name in blocks[corner] else None
                    where = f"{check} at {CHECK_CORNERS[corner]}"
                    if (at_top is None) != (in_block is None):
                        problems.append(f"{name} {where} is timed {'only in the block' if at_top is None else 'only at the top'}")
                    elif at_top is not None:
                        spreads[(check, corner, rtl[name])].append(at_top - in_block)
                        if rtl[name] == "input":
                            above, below = INPUT_TOLERANCE, INPUT_TOLERANCE
                        else:
                            clock = tops[corner][name][5 if check == "setup" else 11]
                            above, below = OUTPUT_OPTIMISM, credits[corner].get(clock, 0.0) + OUTPUT_OPTIMISM
                        if at_top - in_block > above or in_block - at_top > below:
                            problems.append(f"{name} {where} slack {at_top:.1f} through the model, {in_block:.1f} in the block")
                        if at_top < 0:
                            problems.append(f"{name} {where} slack {at_top:.1f} at the top")
                slacks.append(f"{show(worst(model, min))}/{show(worst(own, min))}")
            bounded = [f"{name} {tops['slow'][name][7] if name in tops['slow'] else '-'}/{blocks['slow'][name][7]}"
                       for name in names if name in blocks["slow"] and blocks["slow"][name][7] != "-"]
            result.say(f"  {label:44s} {len(names):5d} " + " ".join(f"{show(value):>7s}" for value in columns)
                       + "".join(f" {text:>15s}" for text in slacks))
            if bounded:
                result.say(f"  {'':44s} set_max_delay slack at SS, model/block: {', '.join(bounded[:6])}"
                           + (" ..." if len(bounded) > 6 else ""))
        for direction in ("input", "output"):
            result.say(f"  model less block at each {direction}: " + "; ".join(
                f"{check} {CHECK_CORNERS[corner]} {min(values):+.1f} to {max(values):+.1f}"
                for (check, corner, kind), values in spreads.items() if values and kind == direction))
        result.check(f"{mode} mode: clocked port slack through the model within {INPUT_TOLERANCE:.0f} ps of the block's at inputs, "
                     "at outputs no more than the reference register's clock spread below it, none negative", problems)

        # Ports whose arcs run to both clocks, and ports with no arc
        for corner in CORNERS:
            if not arcs[corner]:
                continue
            clocks = {name: sorted({related for related, kind in found if kind.endswith(("_rising", "_falling", "_edge"))})
                      for name, found in arcs[corner].items()}
            both = sorted(name for name, related in clocks.items() if len(related) > 1)
            none = [name for name, found in arcs[corner].items() if not found]
            combinational = sorted(f"{related}->{name}" for name, found in arcs[corner].items()
                                   for related, kind in found if kind == "combinational")
            result.say(f"  {corner}: arcs to both clocks at {', '.join(both) or 'no port'}; "
                       f"combinational arcs {', '.join(combinational) or 'none'}; {len(none)} pins without an arc")

    result.say()
    result.say(f"readback: {'FAIL ' + ', '.join(result.failed) if result.failed else 'PASS'}")
    (out / "report.txt").write_text("\n".join(result.lines) + "\n")
    return 1 if result.failed else 0


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    making = kinds.add_parser("top", help="the RTL's ports and the one-instance top")
    making.add_argument("--rtl", nargs="+", required=True)
    making.add_argument("--top", default="balingen_mmu")
    making.add_argument("--out", required=True)
    reading = kinds.add_parser("report", help="compare the sessions' findings and report")
    reading.add_argument("--dir", required=True, help="the read-back's folder, with the sessions' logs")
    reading.add_argument("--views", required=True, help="the folder of the views read back")
    reading.add_argument("--block", required=True, help="the folder of the block's own port timing")
    reading.add_argument("--limits", required=True)
    reading.add_argument("--revision", required=True)
    arguments = parser.parse_args()
    if arguments.kind == "top":
        top(arguments)
        return 0
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())

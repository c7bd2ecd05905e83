#!/usr/bin/env python3
"""Power breakdown of a signed-off layout"""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# --- sign-off's figures -----------------------------------------------------------------------

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "switching_power_mw", "internal_power_mw", "leakage_power_mw", "macro_power_mw",
           "workload_ns"]


def read_figures(run):
    with open_text(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("report.json has no figures section")
    out = {}
    for name in FIGURES:
        if name not in figures:
            fail(f"report.json lacks the figure {name}")
        out[name] = float(figures[name])
    status = report.get("checks", {}).get("power", {}).get("status")
    if status is None:
        fail("report.json has no power check")
    out["power_status"] = status
    return out


# --- per-instance power -----------------------------------------------------------------------

def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    table = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            table[fields[0]] = (fields[1], *values)
    if not table:
        fail(f"{path} has no instances")
    return table


# --- activity -----------------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path} line {number}: cannot parse {line!r}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "core_clk" not in activity:
        fail(f"{path} has no activity for core_clk")
    return activity


# --- netlist ------------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)")
SKIP_STATEMENTS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    instances = {}
    for number, statement in enumerate(text.split(";")):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or statement.startswith(SKIP_STATEMENTS) or statement.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: cannot parse statement {statement[:120]!r}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(" ".join(body.split())):
            pins[pin] = net_name(net)
        if body.strip() and not pins:
            fail(f"{path}: cannot parse the connections of {name}")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} has no instances")
    return instances


# --- Liberty pin capacitance at TT ----------------------------------------------------------------

def read_pin_caps(paths, cells):
    caps = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    cap_re = re.compile(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;")
    for path in paths:
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1) if match.group(1) in cells else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = cap_re.match(line)
                if match and pin is not None and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1))
    return caps


def read_spef_caps(path, wanted):
    """Total wire capacitance (pF) of each wanted net, from the D_NET lines."""
    names = {}
    caps = {}
    with open_text(path) as handle:
        section = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = None
                elif line.strip():
                    fields = line.split()
                    if len(fields) != 2:
                        fail(f"{path}: cannot parse name map line {line.strip()!r}")
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot parse {line.strip()!r}")
                name = names.get(fields[1], fields[1])
                if name in wanted:
                    caps[name] = float(fields[2])
    missing = sorted(set(wanted) - set(caps))
    if missing:
        fail(f"{path} has no parasitics for {len(missing)} clock nets, first {missing[0]}")
    return caps


# --- classification -------------------------------------------------------------------------------

def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF"))


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def group_of(name):
    """A register's group: its unit and its name without indices and the synthesis suffix."""
    base = name.split("$", 1)[0]
    base = re.sub(r"\[\d+\]", "[]", base)
    return base


def walk_clock_tree(instances, roots):
    """Breadth-first walk from the clock ports through buffers, inverters and clock gates."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    tree = {}        # net -> level
    sinks = {}       # instance -> (clock net, gate or None, level)
    buffers = {}     # instance -> level
    gates = {}       # instance -> (input net, level, upper gate)
    frontier = [(root, 0, None) for root in roots]
    while frontier:
        net, level, gate = frontier.pop(0)
        if net in tree:
            continue
        tree[net] = level
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if cell.startswith("ICG") and pin == "CLK":
                gates[name] = (net, level, gate)
                frontier.append((pins["GCLK"], level + 1, name))
            elif is_buffer(cell) and pin == "A":
                buffers[name] = level
                frontier.append((pins["Y"], level + 1, gate))
            elif is_register(cell) and pin == "CLK":
                sinks[name] = (net, gate, level)
            elif is_macro(cell):
                sinks[name] = (net, gate, level)
            elif cell.startswith("TAP") or cell.startswith("FILL") or cell.startswith("DECAP"):
                continue
            else:
                sinks[name] = (net, gate, level)
    return tree, sinks, buffers, gates


def recirculates(instances, drivers, name, depth=3):
    """True where the register's own output reaches its D input within depth cells."""
    cell, pins = instances[name]
    own = {pins.get("QN"), pins.get("Q")} - {None}
    seen = set()
    frontier = [pins.get("D")]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in own:
                return True
            driver = drivers.get(net)
            if driver is None:
                continue
            dcell, dpins = instances[driver]
            if is_register(dcell):
                continue
            following.extend(n for p, n in dpins.items() if p not in ("Y", "QN", "Q", "CON", "SN", "GCLK"))
        frontier = following
    return any(net in own for net in frontier)


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder of the configuration")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--tree-settings", default="", help="the tree stage's settings, for the record")
    parser.add_argument("--macro-mw", type=float, default=35.0,
                        help="the macros' power as the specification assumes it, in mW")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_figures(args.run)
    power = read_instances(args.run)
    activity = read_activity(args.run)
    instances = read_netlist(os.path.join(args.run, "layout", "final.v"))

    physical = ("TAPCELL", "FILLER", "DECAP", "FILL")
    missing = [name for name in power if name not in instances and not power[name][0].startswith(physical)]
    if missing:
        fail(f"{len(missing)} instances of power/instances.tsv are not in the netlist, first {missing[0]}")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (is_macro(cell) and pin.startswith("rd_out")):
                drivers[net] = name

    clock_rate = activity["core_clk"][0] / 2.0
    tree, sinks, buffers, gates = walk_clock_tree(instances, ["core_clk", "mac_clk"])

    def mw(name):
        return power[name][4] * 1e3 if name in power else 0.0

    # Give each unnamed cell the unit of the nearest named instance that it drives
    cell_unit = {name: unit_of(name) for name in instances if unit_of(name) != "(top)"}
    frontier = sorted(cell_unit)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                driver = drivers.get(net)
                if driver is not None and driver not in cell_unit and driver not in buffers and driver not in gates:
                    cell_unit[driver] = cell_unit[name]
                    following.append(driver)
        frontier = following

    # Cell classes
    classes = collections.OrderedDict((key, [0, 0.0]) for key in [
        "clock tree buffers and inverters", "clock gates", "registers behind a gate", "registers ungated",
        "hold buffers", "repair buffers", "combinational cells", "macros (switching at their pins)",
        "spare cells", "taps, fill and decap"])
    unit_comb = collections.defaultdict(lambda: [0, 0.0])
    unit_all = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        value = total * 1e3
        if name in buffers:
            key = "clock tree buffers and inverters"
        elif cell.startswith("ICG"):
            key = "clock gates"
        elif is_register(cell) and not name.startswith("spare_"):
            if name not in sinks:
                fail(f"register {name} is not reached by the clock tree")
            key = "registers behind a gate" if sinks[name][1] else "registers ungated"
        elif is_macro(cell):
            key = "macros (switching at their pins)"
        elif re.match(r"hold\d+$", name):
            key = "hold buffers"
        elif re.match(r"(rebuffer|input|output|load_slew|split|wire)\d+$", name):
            key = "repair buffers"
        elif name.startswith("spare_"):
            key = "spare cells"
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP", "FILL")):
            key = "taps, fill and decap"
        else:
            key = "combinational cells"
            unit_comb[cell_unit.get(name, "(top)")][0] += 1
            unit_comb[cell_unit.get(name, "(top)")][1] += value
        classes[key][0] += 1
        classes[key][1] += value
        unit_all[cell_unit.get(name, "(top)")][0] += 1
        unit_all[cell_unit.get(name, "(top)")][1] += value

    # Clock gates: registers behind each, enable duty, clock rate of its output
    behind = collections.defaultdict(list)
    for name, (net, gate, level) in sinks.items():
        if gate is not None:
            behind[gate].append(name)
    gate_rows = []
    for gate, (net, level, upper) in sorted(gates.items()):
        cell, pins = instances[gate]
        enable = activity.get(f"{gate}.ENA")
        if enable is None:
            fail(f"no activity for {gate}.ENA")
        gclk = activity.get(f"{gate}.GCLK")
        if gclk is None:
            fail(f"no activity for {gate}.GCLK")
        registers = [name for name in behind[gate] if is_register(instances[name][0])]
        gate_rows.append((gate, len(registers), enable[1], gclk[0] / 2.0 / clock_rate,
                          sum(mw(r) for r in registers) + mw(gate)))

    # Registers by group: clocked cycles against changing cycles
    groups = collections.defaultdict(lambda: {"count": 0, "mw": 0.0, "clocked": 0.0, "changes": 0.0,
                                              "gated": 0, "recirculating": 0})
    for name, (net, gate, level) in sinks.items():
        cell, pins = instances[name]
        if not is_register(cell) or name.startswith("spare_"):
            continue
        clk = activity.get(f"{name}.CLK")
        out_pin = "QN" if "QN" in pins else "Q"
        out = activity.get(f"{name}.{out_pin}")
        if clk is None or out is None:
            fail(f"no activity for {name}.CLK or {name}.{out_pin}")
        entry = groups[group_of(name)]
        entry["count"] += 1
        entry["mw"] += mw(name)
        entry["clocked"] += clk[0] / 2.0 / clock_rate
        entry["changes"] += out[0] / 2.0 / clock_rate
        entry["gated"] += 1 if gate else 0
        entry["recirculating"] += 1 if recirculates(instances, drivers, name) else 0

    # Clock tree capacitance by level
    wanted = set(tree)
    wire = read_spef_caps(os.path.join(args.run, "parasitics", "TT.spef"), wanted)
    cells_needed = {instances[name][0] for name in list(buffers) + list(gates) + list(sinks)}
    libs = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "*_TT_*.lib*")))
    libs += [path for path in glob.glob(os.path.join(args.run, "power", "macro*.lib"))]
    if not libs:
        fail("no typical-corner Liberty found")
    pin_caps = read_pin_caps(libs, cells_needed)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net in wanted and pin not in OUTPUT_PINS:
                loads[net].append((cell, pin))
    levels = collections.defaultdict(lambda: {"nets": 0, "wire": 0.0, "pins": 0.0, "buffers": 0, "gates": 0,
                                              "registers": 0, "mw": 0.0})
    for net, level in tree.items():
        row = levels[level]
        row["nets"] += 1
        row["wire"] += wire[net] * 1e3
        for cell, pin in loads[net]:
            if (cell, pin) not in pin_caps:
                fail(f"no capacitance for {cell}/{pin} in the typical-corner Liberty")
            row["pins"] += pin_caps[(cell, pin)]
    for name, level in buffers.items():
        levels[level + 1]["buffers"] += 1
        levels[level + 1]["mw"] += mw(name)
    for name, (net, level, upper) in gates.items():
        levels[level + 1]["gates"] += 1
    for name, (net, gate, level) in sinks.items():
        levels[level]["registers"] += 1 if is_register(instances[name][0]) else 0

    write_report(args, figures, classes, unit_all, unit_comb, gate_rows, groups, levels, buffers, sinks,
                 clock_rate, power)


def table(out, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.append(rule)
    out.append("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    out.append(rule)
    out.append("")


def write_report(args, figures, classes, unit_all, unit_comb, gate_rows, groups, levels, buffers, sinks,
                 clock_rate, power):
    out = [args.title, "=" * len(args.title), "",
           f"Generated by flow/power_breakdown.py from the sign-off folder {os.path.basename(os.path.normpath(args.run))}; "
           "do not edit by hand.", ""]
    out.append("Sign-off's figures")
    out.append("------------------")
    out.append("")
    table(out, ["figure", "value"], [[name, f"{figures[name]:.3f}"] for name in FIGURES])
    logic = figures["power_mw"] - args.macro_mw
    out.append(f"The macros as the specification assumes them: {args.macro_mw:.3f} mW; what the logic drives: {logic:.3f} mW "
               f"(macro_power_mw less {args.macro_mw:.3f}: {figures['macro_power_mw'] - args.macro_mw:.3f} mW of switching "
               f"at the macro pins).")
    out.append("")
    out.append("By cell class")
    out.append("-------------")
    out.append("")
    total = sum(value for count, value in classes.values())
    rows = [[key, count, f"{value:.3f}"] for key, (count, value) in classes.items()]
    rows.append(["sum (every instance)", sum(c for c, v in classes.values()), f"{total:.3f}"])
    table(out, ["class", "cells", "mW"], rows)
    out.append("By unit")
    out.append("-------")
    out.append("")
    out.append("Every cell, and combinational cells alone. A cell that synthesis named afresh (repair and hold buffers "
               "too) counts to the unit of the nearest register or macro that it drives; clock tree cells, taps, fill "
               "and cells that drive only ports stay at the top.")
    out.append("")
    rows = [[unit, unit_all[unit][0], f"{unit_all[unit][1]:.3f}", unit_comb[unit][0], f"{unit_comb[unit][1]:.3f}"]
            for unit in sorted(unit_all, key=lambda u: -unit_all[u][1])]
    table(out, ["unit", "cells", "mW", "combinational cells", "combinational mW"], rows)
    out.append("Clock gates")
    out.append("-----------")
    out.append("")
    out.append("Per gate: the registers behind it, its enable's duty (fraction of time high) and the fraction of "
               "cycles in which its output clocks, on the workload, and the power of the gate and its registers.")
    out.append("")
    rows = [[gate, count, f"{duty:.3f}", f"{rate:.3f}", f"{value:.4f}"]
            for gate, count, duty, rate, value in gate_rows]
    table(out, ["gate", "registers", "enable duty", "clocked", "mW with registers"], rows)
    out.append("Registers by group")
    out.append("------------------")
    out.append("")
    out.append("Per group (name without indices): registers, how many behind a gate, how many hold through a "
               "recirculating multiplexer (own output back to D within three cells), the mean fraction of cycles "
               "that clock them and in which their output changes, and their power. Sorted by the power of "
               "clock edges that change nothing.")
    out.append("")

    def idle_power(entry):
        clocked = entry["clocked"] / entry["count"]
        changes = entry["changes"] / entry["count"]
        return entry["mw"] * (1.0 - min(1.0, changes / clocked)) if clocked > 0 else 0.0

    rows = []
    ordered = sorted(groups.items(), key=lambda item: -idle_power(item[1]))
    for name, entry in ordered:
        count = entry["count"]
        rows.append([name, count, entry["gated"], entry["recirculating"], f"{entry['clocked'] / count:.3f}",
                     f"{entry['changes'] / count:.4f}", f"{entry['mw']:.4f}"])
    table(out, ["group", "registers", "gated", "recirculating", "clocked", "changes", "mW"], rows)
    out.append("Clock tree by level")
    out.append("-------------------")
    out.append("")
    out.append(f"Tree settings: {args.tree_settings or 'not given'}. Level 0 is the clock ports' nets; a buffer or "
               "gate at level n drives a net of level n. Capacitance from the typical-corner SPEF (wire) and "
               "Liberty (pins), in fF.")
    out.append("")
    rows = []
    for level in sorted(levels):
        row = levels[level]
        rows.append([level, row["nets"], row["buffers"], row["gates"], row["registers"], f"{row['wire']:.1f}",
                     f"{row['pins']:.1f}", f"{row['mw']:.3f}"])
    rows.append(["sum", sum(r["nets"] for r in levels.values()), sum(r["buffers"] for r in levels.values()),
                 sum(r["gates"] for r in levels.values()), sum(r["registers"] for r in levels.values()),
                 f"{sum(r['wire'] for r in levels.values()):.1f}", f"{sum(r['pins'] for r in levels.values()):.1f}",
                 f"{sum(r['mw'] for r in levels.values()):.3f}"])
    table(out, ["level", "nets", "buffers", "gates", "registers", "wire fF", "pin fF", "buffer mW"], rows)
    leaves = [net for net in set(s[0] for s in sinks.values())]
    registers = sum(1 for s in sinks)
    out.append(f"Clock tree buffers and inverters: {len(buffers)}; nets that drive sinks: {len(leaves)}; sinks "
               f"(registers, gates excluded, and macro clock pins): {registers}; mean sinks a leaf net: "
               f"{registers / max(1, len(leaves)):.1f}.")
    out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"power breakdown: wrote {args.out}: {figures['power_mw']:.2f} mW, clock tree buffers {len(buffers)}")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)

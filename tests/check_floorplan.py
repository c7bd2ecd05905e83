#!/usr/bin/env python3
"""Floorplan and scan check of a placed Balingen-MMU"""

import argparse
import re
import sys
from pathlib import Path

BANK = "fakeram_256x64"
COUNTER = "fakeregfile_32x46"
PHYSICAL_ONLY = ("FILLER", "DECAP")
TAP = "TAPCELL"
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
PIN_SIDES = [
    (re.compile(r"(enq|rsp)_"), "west"),
    (re.compile(r"(deq|rel)_"), "east"),
    (re.compile(r"(crd_|scan_|core_clk|mac_clk|core_rst_n|mac_rst_n)"), "south"),
]
SIGNAL_LAYERS = ("M2", "M7")
CHAIN_BALANCE = 4


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            x, y = float(place.group(2)) / units, float(place.group(3)) / units
            components[unescape(words[1])] = (words[2], x, y, place.group(4))
        else:
            components[unescape(words[1])] = (words[2], None, None, None)
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[unescape(words[1])] = (
            layer.group(1) if layer else None,
            float(place.group(2)) / units if place else None,
            float(place.group(3)) / units if place else None)
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        # Take the connections only, ahead of any routing of a routed DEF
        connections = statement.split(" + ")[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return die, components, pins, nets


def read_floorplan(path):
    numbers = {}
    for match in re.finditer(r"^set (floorplan_\w+) \{?([^}\n]*)\}?$", Path(path).read_text(), re.M):
        numbers[match.group(1)] = match.group(2)
    numbers["core"] = [float(value) for value in numbers["floorplan_core"].split()]
    numbers["halo"] = float(numbers["floorplan_halo"])
    numbers["utilization"] = float(numbers["floorplan_utilization"])
    channels = re.search(r"^set floorplan_channels \{(.*)\}$", Path(path).read_text(), re.M)
    numbers["channels"] = [[float(value) for value in box.split()]
                           for box in re.findall(r"\{([^}]*)\}", channels.group(1))] if channels else []
    numbers["channel_halo"] = float(numbers.get("floorplan_channel_halo", numbers["halo"]))
    return numbers


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, faults, summary):
        if faults:
            self.failed.append(name)
            print(f"FAIL {name}: {summary}")
            for fault in faults[:10]:
                print(f"       {fault}")
            if len(faults) > 10:
                print(f"       and {len(faults) - 10} more")
        else:
            print(f"PASS {name}: {summary}")


def overlaps(a, b, gap=0.0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def box_of(x, y, orientation, size):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.tcl written by flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--bank-macro", default=BANK, help="the descriptor banks' macro")
    parser.add_argument("--bank-halves", type=int, default=1, help="macros side by side in each bank")
    parser.add_argument("--within", type=float, metavar="POINTS",
                        help="hold a routed layout to the target utilization within this many points")
    parser.add_argument("--at-most", type=float, metavar="POINTS",
                        help="hold a routed layout to at most this many points over the target utilization")
    parser.add_argument("--below-cause", default="",
                        help="why a routed layout may lie more than --at-most points under the target")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    lef_dir = Path(args.platform) / "lef"
    sizes = read_lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [lef_dir / f"{args.bank_macro}.lef", lef_dir / f"{COUNTER}.lef"])
    die, components, pins, nets = read_def(args.def_file)
    floorplan = read_floorplan(args.floorplan)
    settings = read_make_settings(args.config)
    report = Report()

    # Sort the instances into macros, taps and logic
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    report.check("views", [f"no LEF size for {master}" for master in unknown],
                 f"{len(components)} instances read")
    if unknown:
        return 1
    bank = args.bank_macro
    macros = {name: entry for name, entry in components.items() if entry[0] in (bank, COUNTER)}
    cells = {name: entry for name, entry in components.items()
             if name not in macros and not entry[0].startswith(PHYSICAL_ONLY)}

    # Measure utilization by the plan's definition and by sign-off's
    x0, y0, x1, y1 = floorplan["core"]
    core_area = (x1 - x0) * (y1 - y0)
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in cells.values())
    plan_utilization = cell_area / (core_area - macro_area)
    signoff_utilization = (cell_area + macro_area) / core_area
    aspect = (x1 - x0) / (y1 - y0)
    faults = []
    if args.within is not None:
        if abs(plan_utilization - floorplan["utilization"]) > args.within / 100:
            faults.append(f"routed cells fill {plan_utilization:.2%}, not within {args.within} points of "
                          f"the target of {floorplan['utilization']:.0%}")
    elif args.at_most is not None:
        low = floorplan["utilization"] - args.at_most / 100
        if plan_utilization > floorplan["utilization"] + args.at_most / 100:
            faults.append(f"routed cells fill {plan_utilization:.2%}, over the target of "
                          f"{floorplan['utilization']:.0%} by more than {args.at_most} points")
        elif plan_utilization < low and not args.below_cause:
            faults.append(f"routed cells fill {plan_utilization:.2%}, under {low:.1%}, and no cause is given")
        elif plan_utilization < low:
            print(f"check_floorplan: note: routed cells fill {plan_utilization:.2%}, under {low:.1%}, "
                  f"because {args.below_cause}")
    elif plan_utilization > floorplan["utilization"]:
        faults.append(f"placed cells already fill {plan_utilization:.1%}, over the routed target "
                      f"of {floorplan['utilization']:.0%}")
    if abs(aspect - 1.5) > 0.15:
        faults.append(f"core aspect {aspect:.2f}, not about 3:2")
    report.check("utilization", faults,
                 f"{plan_utilization:.1%} of core less macros (plan), {signoff_utilization:.1%} with "
                 f"macros (sign-off); cells and taps {cell_area:.0f} um2, core {x1 - x0:.1f} x {y1 - y0:.1f} um")

    # Check the keep-outs round the macros and the core edge
    macro_boxes = {name: box_of(entry[1], entry[2], entry[3], sizes[entry[0]])
                   for name, entry in macros.items()}
    halo = floorplan["halo"]
    faults = []
    channel_cells = 0
    for name, entry in cells.items():
        if entry[1] is None:
            faults.append(f"{name} is not placed")
            continue
        box = box_of(entry[1], entry[2], entry[3], sizes[entry[0]])
        if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3:
            faults.append(f"{name} lies outside the core")
        # A channel too narrow for the keep-out has rows of its own, nearer the pin edges
        keep_out = halo
        if any(box[0] >= channel[0] - 1e-3 and box[2] <= channel[2] + 1e-3 and box[1] >= channel[1] - 1e-3
               for channel in floorplan["channels"]):
            keep_out = floorplan["channel_halo"]
            channel_cells += keep_out < halo
        for macro, macro_box in macro_boxes.items():
            if overlaps(box, macro_box, keep_out - 1e-3):
                faults.append(f"{name} lies within {keep_out} um of {macro}")
    summary = f"{len(cells)} cells outside the macros' {halo} um keep-out"
    if channel_cells:
        summary += f", {channel_cells} of them in channels outside {floorplan['channel_halo']} um"
    report.check("keep-outs", faults, summary)

    # Check pin sides and layers
    faults = []
    for name, (layer, x, y) in sorted(pins.items()):
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        if abs(y - die[3]) < 0.5:
            side = "north"
        elif abs(x - die[0]) < 0.5:
            side = "west"
        elif abs(x - die[2]) < 0.5:
            side = "east"
        elif abs(y - die[1]) < 0.5:
            side = "south"
        else:
            side = "inside"
        wanted = next((want for pattern, want in PIN_SIDES if pattern.match(name)), None)
        if side != wanted:
            faults.append(f"{name} is on the {side} edge, not the {wanted}")
        elif layer not in SIDE_LAYERS[side]:
            faults.append(f"{name} is on {layer}, not {' or '.join(sorted(SIDE_LAYERS[side]))}")
    report.check("pin sides", faults, f"{len(pins)} signal pins on their edges and layers")

    # Check that bank pairs, or the halves of each bank, face their channels and the counters face the logic
    faults = []
    banks = sorted((box[0], name) for name, box in macro_boxes.items() if macros[name][0] == bank)
    if len(banks) != 8 * args.bank_halves:
        faults.append(f"{len(banks)} {bank}, not {8 * args.bank_halves}")
    for index, (left, name) in enumerate(banks):
        orientation = macros[name][3]
        wanted = "FN" if index % 2 == 0 else "N"
        if orientation != wanted:
            faults.append(f"{name} is {orientation}, not {wanted} ({'MY' if wanted == 'FN' else 'R0'})")
        if abs(macro_boxes[name][3] - y1) > 0.1:
            faults.append(f"{name} does not sit on the north edge of the core")
        if index > 0:
            gap = left - macro_boxes[banks[index - 1][1]][2]
            if index % 2 == 0 and abs(gap) > 1e-3:
                faults.append(f"{name} does not abut the pair to its west (gap {gap:.3f} um)")
            if index % 2 == 1 and not 4.0 <= gap <= 12.0:
                faults.append(f"channel west of {name} is {gap:.3f} um, not about 8 um")
    counters = [(name, box) for name, box in macro_boxes.items() if macros[name][0] == COUNTER]
    for name, box in counters:
        drop = "drop" in name
        wanted = "FN" if drop else "N"
        corner_x = x0 if drop else x1
        edge = box[0] if drop else box[2]
        if macros[name][3] != wanted or abs(edge - corner_x) > 0.1 or abs(box[1] - y0) > 0.1:
            faults.append(f"{name} is {macros[name][3]} at ({box[0]:.2f}, {box[1]:.2f}), not {wanted} "
                          f"in the south-{'west' if drop else 'east'} corner")
    if len(counters) != 2:
        faults.append(f"{len(counters)} counter memories, not 2")
    report.check("macro orientation", faults, f"{len(banks)} banks in pairs, {len(counters)} counter memories")

    # Trace each scan chain from its input port to its output port
    drivers = {}
    readers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            readers.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    port_net = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}

    def net_of(inst, pin):
        return drivers.get((inst, pin))

    def clock_port(inst):
        net = net_of(inst, "CLK")
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst_name, pin in nets[net] if inst_name == "PIN"]
            if ports:
                return ports[0]
            source = next(((name, pin) for name, pin in nets[net]
                           if name != "PIN" and pin in ("Y", "GCLK")), None)
            if source is None:
                return None
            through = "CLK" if source[1] == "GCLK" else "A"
            net = net_of(source[0], through)
        return None

    faults = []
    lengths = {}
    chained = set()
    def next_flop(net, index):
        """The flop whose scan input the net reaches through buffers and inverters, or end at the scan output"""
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            if any(name == "PIN" and pin == f"scan_out[{index}]" for name, pin in nets[net]):
                return "end"
            for inst, pin in readers.get(net, []):
                if pin == "SI":
                    return inst
            for inst, pin in readers.get(net, []):
                if components[inst][0].startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                    pending.append(net_of(inst, "Y"))
        return None

    for index in range(12):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while net is not None and len(chain) <= len(components):
            flop = next_flop(net, index)
            if flop == "end":
                break
            if flop is None or flop in chain:
                net = None
                break
            chain.append(flop)
            net = net_of(flop, "QN")
        if net is None:
            faults.append(f"chain {index} does not reach scan_out[{index}] ({len(chain)} flops traced)")
            continue
        clocks = {clock_port(inst) for inst in chain}
        wanted = "mac_clk" if index == 11 else "core_clk"
        if clocks != {wanted}:
            faults.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted} alone")
        if chain and "stage1_q" in chain[-1]:
            faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        lengths[index] = len(chain)
        chained.update(chain)
    scan_flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    if scan_flops - spare_flops - chained:
        faults.append(f"{len(scan_flops - spare_flops - chained)} scan flops are on no chain")
    if spare_flops & chained:
        faults.append(f"{len(spare_flops & chained)} spare flops are on a chain")
    core_lengths = [lengths[index] for index in range(11) if index in lengths]
    if core_lengths and max(core_lengths) - min(core_lengths) > CHAIN_BALANCE:
        faults.append(f"core_clk chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    report.check("chains", faults,
                 f"{len(lengths)} chains, core_clk {min(core_lengths, default=0)} to "
                 f"{max(core_lengths, default=0)} flops, mac_clk {lengths.get(11, 0)}, "
                 f"{len(spare_flops)} spare flops off the chains")

    # Check the routing layers
    faults = []
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        faults.append(f"signals are routed on {layers[0]} to {layers[1]}, not M2 to M7")
    for name, (layer, _, _) in pins.items():
        if layer and int(layer.lstrip("M")) > 7:
            faults.append(f"pin {name} is on {layer}")
    report.check("routing layers", faults, f"signals on {layers[0]} to {layers[1]}")

    if report.failed:
        print(f"check_floorplan: FAIL ({', '.join(report.failed)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

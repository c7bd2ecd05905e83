#!/usr/bin/env python3
"""Connection list of the metal fix, mapped onto the base revision's spare cells"""

import argparse
import collections
import math
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ASYNC", "ICG", "DHL", "DLL")
RESET_SYNC = "u_core_reset_sync.stage2_q"

# Error counters: register prefix and the low two address bits of the write that clears it
COUNTERS = [
    ("u_config.lossless_overruns", "LOSSLESS_OVERRUNS", 0x004),
    ("u_egress.stale_releases", "STALE_RELEASES", 0x005),
    ("u_config.malformed_count", "MALFORMED", 0x006),
    ("u_credit.credit_errors", "CREDIT_ERRORS", 0x007),
]
ADDRESS = "u_ingress.e1_address[{}]$_DFF_P_"
WRITE = "u_ingress.e1_config_write$_SDFF_PP0_"
REVISION_BIT = 4
LONG_WIRE_UM = 70.0


def read_netlist(path):
    text = open(path).read()
    instances = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, driver, loads


def read_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    pattern = r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, x, y in re.findall(pattern, section, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def centre(places, names):
    points = [places[name] for name in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Spares:
    """Unused spare cells by kind, taken nearest first"""

    def __init__(self, instances, places):
        self.free = collections.defaultdict(list)
        for name, (cell, _) in instances.items():
            match = re.match(r"spare_(\w+?)_([a-z0-9]+)_\d+_\d+$", name)
            if match and match.group(2) != "tielo":
                self.free[match.group(2)].append((name, cell, places[name]))

    def take(self, kind, near):
        if not self.free[kind]:
            sys.exit(f"connections: FAIL no spare {kind} left")
        best = min(self.free[kind], key=lambda entry: distance(entry[2], near))
        self.free[kind].remove(best)
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base revision's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the base revision's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, driver, loads = read_netlist(args.netlist)
    places = read_places(args.def_file)
    spares = Spares(instances, places)
    print(f"connections: {len(instances)} instances, "
          f"{sum(len(cells) for cells in spares.free.values())} spare gates")

    # Trace the core reset tree from its synchronizer through buffers and inverters
    sync = [name for name in instances
            if name.startswith(RESET_SYNC) and instances[name][0].startswith(SEQUENTIAL)]
    if len(sync) != 1:
        sys.exit(f"connections: FAIL {len(sync)} registers named {RESET_SYNC}*")
    polarity = {}
    stack = [(net, pin != "QN") for pin, net in instances[sync[0]][1].items() if pin in OUTPUTS]
    while stack:
        net, active_high = stack.pop()
        if net in polarity:
            continue
        polarity[net] = active_high
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if cell.startswith(("BUF", "HB")):
                stack.append((pins["Y"], active_high))
            elif cell.startswith("INV"):
                stack.append((pins["Y"], not active_high))
    print(f"connections: reset tree of {len(polarity)} nets")

    def cone(flops):
        gates = set()
        stack = [instances[flop][1]["D"] for flop in flops]
        while stack:
            net = stack.pop()
            if net in polarity or net not in driver:
                continue
            name, _ = driver[net]
            if name in gates or instances[name][0].startswith(SEQUENTIAL + ("TIE",)):
                continue
            gates.add(name)
            stack += [n for p, n in instances[name][1].items() if p not in OUTPUTS]
        return gates

    def reached(gate):
        found = set()
        seen = set()
        stack = [gate]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for pin, net in instances[name][1].items():
                if pin not in OUTPUTS:
                    continue
                for load, load_pin in loads[net]:
                    if instances[load][0].startswith(SEQUENTIAL):
                        found.add((load, load_pin))
                    else:
                        stack.append(load)
        return found

    lines = [
        "# Generated by eco/metal_fix/connections.py from the base revision's final netlist and DEF; do not edit.",
        "# Each spare cell's inputs move from its tie net to the nets named, a net by the output pin that",
        "# drives it or an eco_ net that the list creates. Each moved load names its present driver, which",
        "# the ECO stage checks before it moves the pin.",
        "",
    ]

    # Decode a configuration write to 0x004 to 0x007 at E1
    address = [ADDRESS.format(bit) for bit in range(12)]
    for name in address + [WRITE]:
        if name not in instances:
            sys.exit(f"connections: FAIL no register {name}")
    decode_at = centre(places, address + [WRITE])
    inverted = {bit: f"{ADDRESS.format(bit)}/QN" for bit in range(12)}
    lines.append("# Decode a write to 0x004 to 0x007 at E1, from the address and write registers' inverted outputs")
    upper, _, _ = spares.take("and4", decode_at)
    middle, _, _ = spares.take("and4", decode_at)
    write_bit2, _, _ = spares.take("nor2", decode_at)
    window, _, _ = spares.take("and4", decode_at)
    # The window fans out to one select a counter over spare cells of several islands, so a
    # spare buffer beside it drives that net
    window_buffer, _, _ = spares.take("buf", places[window])
    bit1, _, _ = spares.take("inv", decode_at)
    bit0, _, _ = spares.take("inv", decode_at)
    lines += [
        f"eco_spare {upper} Y eco_address_11_8_zero {{A {{{inverted[11]}}} B {{{inverted[10]}}} "
        f"C {{{inverted[9]}}} D {{{inverted[8]}}}}}",
        f"eco_spare {middle} Y eco_address_7_4_zero {{A {{{inverted[7]}}} B {{{inverted[6]}}} "
        f"C {{{inverted[5]}}} D {{{inverted[4]}}}}}",
        f"eco_spare {write_bit2} Y eco_write_address_2 {{A {{{inverted[2]}}} B {{{WRITE}/QN}}}}",
        f"eco_spare {window} Y eco_write_counters {{A eco_address_11_8_zero B eco_address_7_4_zero "
        f"C eco_write_address_2 D {{{inverted[3]}}}}}",
        f"eco_spare {window_buffer} Y eco_write_counters_driven {{A eco_write_counters}}",
        f"eco_spare {bit1} Y eco_address_1 {{A {{{inverted[1]}}}}}",
        f"eco_spare {bit0} Y eco_address_0 {{A {{{inverted[0]}}}}}",
        "",
    ]
    low_bit = {(1, 1): "eco_address_1", (1, 0): f"{{{inverted[1]}}}",
               (0, 1): "eco_address_0", (0, 0): f"{{{inverted[0]}}}"}

    # Gate each counter's reset with its clear
    moved = 0
    for prefix, register, address_value in COUNTERS:
        flops = sorted(name for name in instances
                       if name.startswith(prefix + "[") and instances[name][0].startswith(SEQUENTIAL))
        if len(flops) != 16:
            sys.exit(f"connections: FAIL {len(flops)} registers of {prefix}, not 16")
        gates = cone(flops)
        pins = sorted((gate, pin, polarity[net]) for gate in gates
                      for pin, net in instances[gate][1].items() if pin not in OUTPUTS and net in polarity)
        if not pins:
            sys.exit(f"connections: FAIL no reset pin in the next-state logic of {prefix}")
        for gate, pin, _ in pins:
            other = [end for end in reached(gate) if end[0] not in flops or end[1] != "D"]
            if other:
                sys.exit(f"connections: FAIL {gate}/{pin} on the reset of {prefix} also reaches {other[0]}")
        counter_at = centre(places, flops)

        # Gating the reset clears the counter only if its clock runs in every cycle
        for flop in flops:
            net = instances[flop][1]["CLK"]
            while net in driver:
                name, _ = driver[net]
                cell, clock_pins = instances[name]
                if cell.startswith("ICG"):
                    sys.exit(f"connections: FAIL {flop} is clocked through clock gate {name}")
                net = clock_pins.get("A", clock_pins.get("CLK"))

        # Take the reset from the net that most of the counter's active-high pins are on
        high_nets = collections.Counter(instances[gate][1][pin] for gate, pin, high in pins if high)
        if high_nets:
            reset_net = high_nets.most_common(1)[0][0]
        else:
            reset_net = min((net for net, high in polarity.items() if high and net in driver),
                            key=lambda net: distance(places.get(driver[net][0], decode_at), counter_at))
        reset_driver = "/".join(driver[reset_net])

        lines.append(f"# {register} at 0x{address_value:03X}: a write there gates the reset of its next-state logic")
        select, _, _ = spares.take("nand3", decode_at)
        a1, a0 = (address_value >> 1) & 1, address_value & 1
        clear = f"eco_clear_n_{address_value:03x}"
        lines.append(f"eco_spare {select} Y {clear} {{A eco_write_counters_driven B {low_bit[(1, a1)]} "
                     f"C {low_bit[(0, a0)]}}}")
        source = clear
        if distance(places[select], counter_at) > LONG_WIRE_UM:
            middle_at = ((places[select][0] + counter_at[0]) / 2, (places[select][1] + counter_at[1]) / 2)
            repeater, _, _ = spares.take("buf", middle_at)
            source = f"{clear}_far"
            lines.append(f"eco_spare {repeater} Y {source} {{A {clear}}}")
        gated = {}
        if any(high for _, _, high in pins):
            gate_high, _, _ = spares.take("and2", counter_at)
            gated[True] = f"eco_reset_n_{address_value:03x}"
            lines.append(f"eco_spare {gate_high} Y {gated[True]} {{A {{{reset_driver}}} B {source}}}")
        if not all(high for _, _, high in pins):
            gate_low, _, _ = spares.take("nand2", counter_at)
            gated[False] = f"eco_reset_{address_value:03x}"
            lines.append(f"eco_spare {gate_low} Y {gated[False]} {{A {{{reset_driver}}} B {source}}}")
        for gate, pin, high in pins:
            present = "/".join(driver[instances[gate][1][pin]])
            lines.append(f"eco_move {{{gate}/{pin}}} {{{present}}} {gated[high]}")
            moved += 1
        lines.append("")
        print(f"connections: {register}: {len(pins)} reset pins in {len(gates)} gates, "
              f"counter at {counter_at[0]:.0f} {counter_at[1]:.0f} um")

    # Swap the revision bit to its other tie cell
    bit = f"u_config.g_revision[{REVISION_BIT}].u_bit"
    for tie, pin in (("u_low", "L"), ("u_high", "H")):
        if f"{bit}.{tie}" not in instances:
            sys.exit(f"connections: FAIL no tie cell {bit}.{tie}")
    bit_net = instances[f"{bit}.u_low"][1].get("L")
    if not loads.get(bit_net):
        sys.exit(f"connections: FAIL revision bit {REVISION_BIT} drives no logic, so a swap would change nothing")
    lines.append(f"# BLOCK_ID bit {REVISION_BIT}: from the low tie cell to the high one, revision field 0x01 to 0x11")
    lines.append(f"eco_swap_driver {{{bit}.u_low/L}} {{{bit}.u_high/H}}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"connections: {moved} moved reset pins; wrote {args.out}")


if __name__ == "__main__":
    main()

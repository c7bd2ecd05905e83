#!/usr/bin/env python3
"""Balingen-MMU floorplan numbers"""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
X_STEP = 0.432
Y_STEP = 2.160
FROZEN_CORE = [191.376, 127.44]
BANK = "fakeram_256x64"
COUNTER = "fakeregfile_32x46"
TAP = "TAPCELL_ASAP7_75t_R"


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 4)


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


def netlist_masters(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--utilization", type=float, default=0.52,
                        help="standard cells and taps over core area less macro area")
    parser.add_argument("--growth", type=float, default=1.25,
                        help="cell area added by scan flops, clock tree and repair, as a factor")
    parser.add_argument("--aspect", type=float, default=1.5, help="core width over height")
    # The outline frozen at RTL freeze: 52% for the base revision by the plan's definition
    parser.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        default=FROZEN_CORE,
                        help="the core outline in um; --size-from-area derives one from utilization instead")
    parser.add_argument("--size-from-area", action="store_true",
                        help="derive the core from the synthesized area, as before the outline was frozen")
    parser.add_argument("--bank-macro", default=BANK, help="the descriptor banks' macro")
    parser.add_argument("--bank-halves", type=int, default=1, help="macros side by side in each bank")
    parser.add_argument("--channel", type=float, default=8.0, help="bank channel width in um")
    parser.add_argument("--halo", type=float, default=2.0, help="macro keep-out in um")
    parser.add_argument("--channel-halo", type=float,
                        help="keep-out from the pin edges inside a channel too narrow for the halo, in um")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core in um")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    # Read the sizes of every cell that the netlist uses
    lef_dir = Path(args.platform) / "lef"
    sizes = read_lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [lef_dir / f"{args.bank_macro}.lef", lef_dir / f"{COUNTER}.lef"])
    counts = netlist_masters(args.netlist)
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    print(f"floorplan: {sum(counts.values())} instances in {args.netlist}")

    # Sum macro and standard-cell area
    bank = args.bank_macro
    bank_macros = 8 * args.bank_halves
    bank_w, bank_h = sizes[bank]
    counter_w, counter_h = sizes[COUNTER]
    if counts.get(bank, 0) != bank_macros or counts.get(COUNTER, 0) != 2:
        sys.exit(f"floorplan: expected {bank_macros} {bank} and 2 {COUNTER}, found "
                 f"{counts.get(bank, 0)} and {counts.get(COUNTER, 0)}")
    macro_area = bank_macros * bank_w * bank_h + 2 * counter_w * counter_h
    cell_area = sum(count * sizes[name][0] * sizes[name][1]
                    for name, count in counts.items() if name not in (bank, COUNTER))
    print(f"floorplan: synthesized cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")

    # Size the core for the target utilization, taps included
    tap_w, tap_h = sizes[TAP]
    area = cell_area * args.growth / args.utilization + macro_area
    for _ in range(3):
        height = math.sqrt(area / args.aspect)
        taps = (height / ROW_HEIGHT) * (height * args.aspect / (2 * args.tap_distance) + 2)
        area = (cell_area * args.growth + taps * tap_w * tap_h) / args.utilization + macro_area
    height = snap(math.sqrt(area / args.aspect), Y_STEP, up=True)
    width = snap(area / height, X_STEP, up=True)

    # Take a frozen outline as given
    if args.core_size and not args.size_from_area:
        width, height = args.core_size
        if width != snap(width, X_STEP) or height != snap(height, Y_STEP):
            sys.exit(f"floorplan: a core of {width} x {height} um is off the {X_STEP} x {Y_STEP} um grid")

    # Keep the bank row inside the core. Two macros face each other across each channel: two banks,
    # or the two halves of one bank.
    channel = snap(args.channel, SITE_WIDTH, up=True)
    pairs = bank_macros // 2
    pair_width = 2 * bank_w + channel
    row_width = pairs * pair_width
    if width < row_width + 2 * args.halo:
        width = snap(row_width + 2 * args.halo, X_STEP, up=True)
    core_x0 = core_y0 = args.margin
    core_x1 = round(core_x0 + width, 4)
    core_y1 = round(core_y0 + height, 4)
    die_x1 = round(core_x1 + args.margin, 4)
    die_y1 = round(core_y1 + args.margin, 4)
    print(f"floorplan: core {width:.3f} x {height:.3f} um, die {die_x1:.3f} x {die_y1:.3f} um")

    # Place the bank pairs along the north edge, pins toward each pair's channel
    bank_y = snap(core_y1 - bank_h, M4_PITCH)
    row_x0 = snap(core_x0 + (width - row_width) / 2, SITE_WIDTH)
    banks = []
    channels = []
    for pair in range(pairs):
        west = round(row_x0 + pair * pair_width, 4)
        east = round(west + bank_w + channel, 4)
        banks.append((west, bank_y, "MY"))
        banks.append((east, bank_y, "R0"))
        channels.append((round(west + bank_w, 4), bank_y, east, core_y1))

    # Place the drop counters south-west facing east, transmit counters south-east facing west
    drop = (core_x0, core_y0, "MY")
    transmit = (round(core_x1 - counter_w, 4), core_y0, "R0")

    # Share the edges among the port groups, clear of the counter memories in the south corners
    side_low = round(core_y0 + counter_h + 2 * args.halo, 4)
    side_high = round(bank_y - args.halo, 4)
    south_low = round(core_x0 + counter_w + 2 * args.halo, 4)
    south_high = round(core_x1 - counter_w - 2 * args.halo, 4)
    south_mid = (south_low + south_high) / 2
    south_step = 1.0
    clock_span = (round(south_mid - 2 * south_step, 4), round(south_mid + 2 * south_step, 4))
    credit_in_span = (round(clock_span[0] - 34 * south_step, 4), round(clock_span[0] - south_step, 4))
    credit_out_span = (round(clock_span[1] + south_step, 4), round(clock_span[1] + 34 * south_step, 4))
    scan_west_span = (south_low, round(south_low + 13 * south_step, 4))
    scan_east_span = (round(south_high - 12 * south_step, 4), south_high)
    pin_groups = [
        ("west", side_low, side_high, "rsp_data[*] rsp_valid enq_ready enq_valid enq_data[*]"),
        ("east", side_low, side_high, "rel_data[*] rel_valid deq_ready deq_valid deq_data[*]"),
        ("south", *scan_west_span,
         "scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] "
         "scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]"),
        ("south", *credit_in_span, "crd_in_valid crd_in_data[*]"),
        ("south", *clock_span, "core_rst_n core_clk mac_clk mac_rst_n"),
        ("south", *credit_out_span, "crd_out_valid crd_out_data[*]"),
        ("south", *scan_east_span,
         "scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8] "
         "scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]"),
    ]

    # Write the make variables and the Tcl numbers
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_x1} {die_y1}\n"
        f"export CORE_AREA = {core_x0} {core_y0} {core_x1} {core_y1}\n")
    lines = [
        "# Floorplan numbers",
        f"set floorplan_core {{{core_x0} {core_y0} {core_x1} {core_y1}}}",
        f"set floorplan_halo {args.halo}",
        f"set floorplan_tap_distance {args.tap_distance}",
        f"set floorplan_utilization {args.utilization}",
        "set floorplan_bank_slots {" + " ".join(f"{{{x} {y} {o}}}" for x, y, o in banks) + "}",
        "set floorplan_channels {" + " ".join("{" + " ".join(map(str, c)) + "}" for c in channels) + "}",
        f"set floorplan_drop_counters {{{drop[0]} {drop[1]} {drop[2]}}}",
        f"set floorplan_transmit_counters {{{transmit[0]} {transmit[1]} {transmit[2]}}}",
        f"set floorplan_bank_row_y {bank_y}",
    ]
    if args.channel_halo is not None:
        lines.append(f"set floorplan_channel_halo {args.channel_halo}")
    lines += [
        "set floorplan_pin_groups {",
    ]
    lines += [f"  {{{edge} {low} {high} {{{ports}}}}}" for edge, low, high, ports in pin_groups]
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {out / 'floorplan.mk'} and {out / 'floorplan.tcl'}")


if __name__ == "__main__":
    main()

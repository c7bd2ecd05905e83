#!/usr/bin/env python3
"""Bad floorplan case for check_floorplan.py"""

import argparse
from pathlib import Path

UNITS = 1000
CORE = (2.16, 2.16, 182.16, 122.16)
BANK = (16.72, 42.0)
COUNTER = (6.08, 16.8)


def dbu(value):
    return int(round(value * UNITS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Lay out eight banks in pairs, with bank 3 turned the wrong way
    components = []
    x0, y0, x1, y1 = CORE
    bank_y = y1 - BANK[1]
    left = x0 + 7.0
    for index in range(8):
        orientation = "FN" if index % 2 == 0 else "N"
        if index == 3:
            orientation = "FN"
        components.append((f"g_bank\\[{index}\\].u_macro", "fakeram_256x64", left, bank_y, orientation))
        left += BANK[0] + (8.0 if index % 2 == 0 else 0.0)
    components.append(("u_drop.u_macro", "fakeregfile_32x46", x0, y0, "FN"))
    components.append(("u_transmit.u_macro", "fakeregfile_32x46", x1 - COUNTER[0], y0, "N"))

    # Build twelve chains of two flops; chain 0 takes a flop clocked by mac_clk, and chain 5 a spare flop
    nets = []
    for chain in range(12):
        clocks = ["core_clk", "mac_clk"] if chain == 0 else ["mac_clk" if chain == 11 else "core_clk"] * 2
        previous = ("PIN", f"scan_in[{chain}]")
        for position, clock in enumerate(clocks):
            name = f"chain{chain}_flop{position}"
            if chain == 5 and position == 1:
                name = "spare_i00_sdfh_1_7"
            components.append((name, "SDFHx1_ASAP7_75t_R", 20.0 + 10 * chain, 20.0 + 5 * position, "N"))
            nets.append((f"{name}_si", [previous, (name, "SI")]))
            nets.append((f"{name}_clock", [("PIN", clock), (name, "CLK")]))
            previous = (name, "QN")
        nets.append((f"chain{chain}_out", [previous, ("PIN", f"scan_out[{chain}]")]))
    components.append(("tap0", "TAPCELL_ASAP7_75t_R", 30.0, 30.0, "N"))

    # Put one enqueue pin on the north edge
    pins = [("enq_data[0]", "M5", 60.0, y1 + 2.16), ("enq_valid", "M4", 0.0, 40.0),
            ("core_clk", "M5", 90.0, 0.0), ("mac_clk", "M5", 92.0, 0.0)]
    for chain in range(12):
        pins.append((f"scan_in[{chain}]", "M5", 20.0 + 2 * chain, 0.0))
        pins.append((f"scan_out[{chain}]", "M7", 21.0 + 2 * chain, 0.0))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN balingen_mmu ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(x1 + 2.16)} {dbu(y1 + 2.16)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orientation in components:
        status = "FIXED" if master.startswith("fake") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, layer, x, y in pins:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} + NET {escaped} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {name} {text} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    (out / "bad_floorplan.def").write_text("\n".join(lines))

    # Write floorplan numbers and settings with signals routed up to M9
    (out / "bad_floorplan.tcl").write_text(
        f"set floorplan_core {{{x0} {y0} {x1} {y1}}}\n"
        "set floorplan_halo 2.0\n"
        "set floorplan_utilization 0.52\n")
    (out / "bad_config.mk").write_text("export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M9\n")
    print(f"make_bad_floorplan: wrote {out / 'bad_floorplan.def'}")


if __name__ == "__main__":
    main()

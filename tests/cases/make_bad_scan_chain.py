#!/usr/bin/env python3
"""Bad netlist case for the scan shift simulation"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan_shift"))
import scan_shift  # noqa: E402

LOOPED_CHAIN = 3
UNSHIFTED_CHAIN = 7
SPARE_CHAIN = 5


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    escaped = name if re.fullmatch(r"\w+", name) else "\\" + name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"make_bad_scan_chain: instance {name} not found")
    return match.start(), text.index(";", match.start())


def replace_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"make_bad_scan_chain: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Trace the chains of the good netlist
    cells = scan_shift.read_cell_ports(sorted(Path(args.cell_models).glob("asap7sc7p5t_*.v")))
    instances, assigns, _ = scan_shift.read_netlist(args.netlist)
    chains = scan_shift.trace_chains(instances, assigns, cells, 12)
    pins = {name: pins for _, name, pins in instances}
    for index in (LOOPED_CHAIN, UNSHIFTED_CHAIN):
        if chains[index]["fault"] or len(chains[index]["flops"]) < 3:
            sys.exit(f"make_bad_scan_chain: chain {index} of {args.netlist} is not a whole chain")
    text = Path(args.netlist).read_text()

    # Feed a flop of one chain from its own output, as before stitching
    looped = chains[LOOPED_CHAIN]["flops"][len(chains[LOOPED_CHAIN]["flops"]) // 2]
    text = replace_pin(text, looped, "SI", pins[looped]["QN"])

    # Tie the scan enable of a flop of another chain low, so that it captures instead of shifting
    unshifted = chains[UNSHIFTED_CHAIN]["flops"][len(chains[UNSHIFTED_CHAIN]["flops"]) // 2]
    text = replace_pin(text, unshifted, "SE", "scan_fault_low")
    text = re.sub(r"(\bmodule\s+balingen_mmu\b.*?\);)",
                  r"\1\n wire scan_fault_low;\n TIELOx1_ASAP7_75t_R scan_fault_tie (.L(scan_fault_low));",
                  text, count=1, flags=re.S)

    # Give a flop of a good chain a spare flop's name, as if a spare were stitched in
    stitched = chains[SPARE_CHAIN]["flops"][len(chains[SPARE_CHAIN]["flops"]) // 2]
    escaped = stitched if re.fullmatch(r"\w+", stitched) else "\\" + stitched + " "
    text = text.replace(escaped, "spare_case_sdfh_0_0 ", 1)

    target = out / "bad_scan_chain.v"
    target.write_text(text)
    print(f"make_bad_scan_chain: chain {LOOPED_CHAIN} looped at {looped}")
    print(f"make_bad_scan_chain: chain {UNSHIFTED_CHAIN} held at {unshifted}")
    print(f"make_bad_scan_chain: chain {SPARE_CHAIN} has {stitched} renamed as a spare flop")
    print(f"make_bad_scan_chain: wrote {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Bad netlists for the metal fix's connection-list generator"""

import argparse
import re
import sys
from pathlib import Path


def statement(text, name):
    """Start and end of an instance statement, found by its name."""
    escaped = name if re.fullmatch(r"\w+", name) else "\\" + name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"make_bad_connections: instance {name} not found")
    return match.start(), text.index(";", match.start())


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"make_bad_connections: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
    if not match:
        sys.exit(f"make_bad_connections: {name} has no pin {pin}")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base revision's final netlist")
    parser.add_argument("--connections", required=True, help="the connection list written from it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()

    # Let the first moved reset pin's gate also feed a register outside its counter
    move = re.search(r"^eco_move \{(\S+)/\w+\}", Path(args.connections).read_text(), re.M)
    if not move:
        sys.exit("make_bad_connections: no moved pin in the connection list")
    gate = move.group(1)
    shared = set_pin(text, "u_config.rsp_valid_q$_SDFF_PP0_", "D", pin_net(text, gate, "Y"))
    (out / "shared_gate.v").write_text(shared)
    print(f"make_bad_connections: {gate} also feeds u_config.rsp_valid_q")

    # Clock a counter bit from a clock gate's output
    gate_cell = re.search(r"^\s*ICGx\w+\s+(\\\S+|\w+)\s*\(", text, re.M).group(1).lstrip("\\")
    gated = set_pin(text, "u_credit.credit_errors[0]$_SDFFE_PP0P_", "CLK", pin_net(text, gate_cell, "GCLK"))
    (out / "gated_counter.v").write_text(gated)
    print(f"make_bad_connections: u_credit.credit_errors[0] clocked from {gate_cell}")

    # Fold revision bit 4 into its loads, leaving its tie cell driving nothing
    tie = "u_config.g_revision[4].u_bit.u_low"
    bit_net = pin_net(text, tie, "L")
    start, end = statement(text, tie)
    load_pin = r"\.(\w+)\s*\(\s*" + re.escape(bit_net) + r"(?=[\s)])\s*\)"
    before, count_before = re.subn(load_pin, r".\1(1'b0)", text[:start])
    after, count_after = re.subn(load_pin, r".\1(1'b0)", text[end:])
    if count_before + count_after == 0:
        sys.exit(f"make_bad_connections: {bit_net} has no load")
    (out / "idle_revision_bit.v").write_text(before + text[start:end] + after)
    print(f"make_bad_connections: {bit_net} replaced by 1'b0 at {count_before + count_after} load pins")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""ECC derivative: the descriptor and link codes' parity tables, printed as the interface's tables."""

import argparse


def columns(check_bits, data_bits):
    """Odd-weight columns of a SECDED code: weight 3 in rising order, then weight 5."""
    found = [v for v in range(1 << check_bits) if bin(v).count("1") == 3]
    found += [v for v in range(1 << check_bits) if bin(v).count("1") == 5]
    if len(found) < data_bits:
        raise SystemExit(f"ecc_codes: FAIL {check_bits} check bits cannot cover {data_bits} data bits")
    return found[:data_bits]


def ranges(bits):
    """Data bits as runs (12:10, 7, 3:0), highest first."""
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def table(name, check_bits, data_bits, data_name):
    cols = columns(check_bits, data_bits)
    lines = [".. list-table::", "   :header-rows: 1", "",
             f"   * - {name} check bit", f"     - XOR of {data_name} bits"]
    for check in range(check_bits):
        bits = [bit for bit, col in enumerate(cols) if col >> check & 1]
        lines += [f"   * - {check}", f"     - {ranges(bits)} ({len(bits)} bits)"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()
    print(table("Descriptor", 8, 59, "data"))
    print()
    print(table("Link", 5, 11, "link"))


if __name__ == "__main__":
    main()

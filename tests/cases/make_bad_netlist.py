#!/usr/bin/env python3
"""Bad netlist case for the equivalence check"""

import argparse
import re
import sys
from pathlib import Path

REGISTER = r"u_config\.rsp_valid_q\$\w*"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()

    # Feed the response valid register from its own inverted output, so that it toggles
    match = re.search(r"^\s*\w+\s+\\(" + REGISTER + r")\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"make_bad_netlist: no register u_config.rsp_valid_q in {args.netlist}")
    pins = match.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    if not output:
        sys.exit(f"make_bad_netlist: {match.group(1)} has no QN pin")
    changed = re.sub(r"\.D\([^()]*\)", f".D({output.group(1)})", pins, count=1)
    text = text[:match.start(2)] + changed + text[match.end(2):]

    target = out / "bad_netlist.v"
    target.write_text(text)
    print(f"make_bad_netlist: {match.group(1)} now toggles every cycle; wrote {target}")


if __name__ == "__main__":
    main()

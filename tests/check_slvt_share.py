#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF"""

import re
import sys
from pathlib import Path

LIMIT = 0.35
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        return re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt_share.py NETLIST.v|LAYOUT.def")
    cells = [name for name in masters(sys.argv[1])
             if "_ASAP7_75t_" in name and not name.startswith(PHYSICAL_ONLY)]
    if not cells:
        sys.exit(f"check_slvt_share: no standard cells found in {sys.argv[1]}")
    counts = {}
    for name in cells:
        flavour = name.rsplit("_", 1)[1]
        counts[flavour] = counts.get(flavour, 0) + 1
    share = counts.get("SL", 0) / len(cells)
    flavours = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"check_slvt_share: {verdict} {share:.1%} SLVT of {len(cells)} cells ({flavours}), limit {LIMIT:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Timing views of the SRAM macros with their own power taken out.

The power check adds a fixed figure to every macro instance. The kit's
views already charge clock and pin energy, so the sum would not be the
figure that the specification assumes. These copies keep every timing
table and set every internal-power value and the leakage to zero, so the
added figure is the macro's whole power. They are written at run time
into the build folder and never committed.
"""

import argparse
import pathlib
import re
import sys


def zero_power(text):
    # Zero the value tables inside each rise_power and fall_power group
    def zero_group(match):
        return re.sub(r'values\s*\(\s*"[^)]*"\s*\)', lambda found: re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", "0", found.group(0)), match.group(0))

    text, groups = re.subn(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*\}", zero_group, text)
    text, leakages = re.subn(r"(?<!_)cell_leakage_power\s*:\s*[-\d.eE+]+\s*;", "cell_leakage_power : 0 ;", text)
    return text, groups, leakages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write each view and say what was zeroed
    for path in map(pathlib.Path, arguments.lib):
        text, groups, leakages = zero_power(path.read_text())
        if groups == 0 or leakages != 1:
            print(f"macro_power_views: {path.name}: found {groups} power tables and {leakages} leakage figures", file=sys.stderr)
            return 1
        leftover = re.findall(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"[^\"]*[1-9]", text)
        if leftover:
            print(f"macro_power_views: {path.name}: a power table kept a value", file=sys.stderr)
            return 1
        (out / path.name).write_text(text)
        print(f"macro_power_views: {path.name}: {groups} power tables and the leakage set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())

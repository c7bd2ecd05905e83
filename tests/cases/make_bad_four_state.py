#!/usr/bin/env python3
"""Bad RTL case for the four-state reset test"""

import argparse
from pathlib import Path

SOURCE = Path("rtl/mmu_config.sv")
RESET = "      rsp_valid_q <= 1'b0;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Let the response valid register keep its unknown start through reset
    text = SOURCE.read_text()
    if text.count(RESET) != 1:
        raise SystemExit(f"make_bad_four_state: reset of rsp_valid_q not found in {SOURCE}")
    target = out / SOURCE.name
    target.write_text(text.replace(RESET, "      rsp_valid_q <= rsp_valid_q;\n"))
    print(f"make_bad_four_state: wrote {target} with rsp_valid_q left unreset")


if __name__ == "__main__":
    main()

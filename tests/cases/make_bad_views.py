#!/usr/bin/env python3
"""Bad hand-off views for the read-back: a port left out of the abstract and of one model, and a decap cell in the netlist"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def without_lef_pin(text, pin):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if not match:
        sys.exit(f"make_bad_views: no PIN {pin} in the abstract")
    return text[:match.start()] + text[match.end():]


def without_liberty_pin(text, pin):
    start = re.search(r'\n\s*pin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        sys.exit(f"make_bad_views: no pin {pin} in the model")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start.start()] + text[position + 1:]
    sys.exit(f"make_bad_views: pin {pin} of the model does not close")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-pin", default="deq_data[63]")
    parser.add_argument("--model-pin", default="scan_en")
    parser.add_argument("--model", default="balingen_mmu_shift_fast.lib")
    args = parser.parse_args()
    views = Path(args.views)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy the views, then spoil three of them
    for view in sorted(views.glob("balingen_mmu*")):
        if view.suffix in (".lef", ".lib", ".v", ".sdc"):
            shutil.copy(view, out / view.name)
    lef = out / "balingen_mmu.lef"
    lef.write_text(without_lef_pin(lef.read_text(), args.lef_pin))
    model = out / args.model
    model.write_text(without_liberty_pin(model.read_text(), args.model_pin))
    netlist = out / "balingen_mmu.v"
    text = netlist.read_text()
    end = text.rfind("endmodule")
    netlist.write_text(text[:end] + " DECAPx2_ASAP7_75t_R FILLER_bad_case ();\n" + text[end:])
    print(f"make_bad_views: {args.lef_pin} left out of the abstract, {args.model_pin} out of {args.model}, "
          f"a decap cell added to the netlist; wrote {out}")


if __name__ == "__main__":
    main()

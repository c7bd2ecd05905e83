#!/usr/bin/env python3
"""Idle activity of a final netlist, dumped as a VCD window"""

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from scan_shift import read_cell_models, read_netlist, write_vt_wrappers  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="the project's simulation runner")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--settle", type=int, default=1500, help="core cycles from reset release to the window")
    parser.add_argument("--window", type=int, default=2000, help="core cycles in the window")
    parser.add_argument("--core-period-ps", type=int, help="core_clk's period, where it is not 1,111 ps")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = Path(__file__).with_name("idle_power_tb.sv")

    # Read the cell models
    model_files, cells = read_cell_models(args.cell_models, "idle_power")
    print(f"idle_power: {len(cells)} cell models, reading {args.netlist}")
    instances, _, _ = read_netlist(args.netlist)
    print(f"idle_power: {len(instances)} instances")

    # Give the LVT and SLVT cells the RVT models
    wrappers = out / "vt_cells.v"
    write_vt_wrappers(instances, cells, wrappers)

    # Simulate; a stale window must not survive a failed run
    vcd = out / "idle.vcd"
    vcd.unlink(missing_ok=True)
    command = [args.simulator, "--top", "idle_power_tb", "--log", str(out / "simulation.log"), "--netlist"]
    for model in model_files:
        command += ["--cells", str(model)]
    command += [str(wrappers), *args.macros, args.netlist, str(bench),
                f"+vcd={vcd}", f"+settle={args.settle}", f"+window={args.window}"]
    if args.core_period_ps:
        command.append(f"+core_period_ps={args.core_period_ps}")
    run = subprocess.run(command)
    if run.returncode != 0:
        sys.exit("idle_power: FAIL, the simulation failed")
    if not vcd.exists() or vcd.stat().st_size == 0:
        sys.exit(f"idle_power: FAIL, the simulation wrote no {vcd}")
    print(f"idle_power: {vcd}, {vcd.stat().st_size / 1e6:.1f} MB")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan shift simulation of every chain of a netlist"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

TOP = "balingen_mmu"
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
MARGIN = 64


def read_cell_ports(model_files):
    """Directions of the pins of every cell in the kit's Verilog models."""
    cells = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                outputs.update(pin.strip() for pin in declaration.group(1).split(","))
            pins = [pin.strip() for pin in ports.split(",")]
            cells[name] = {pin: pin in outputs for pin in pins}
    return cells


def read_cell_models(folder, tag):
    """The kit's cell models, with the physical cells (taps, fill, decaps) as empty modules."""
    model_files = sorted(Path(folder).glob("asap7sc7p5t_*.v"))
    if not model_files or not (Path(folder) / "empty.v").exists():
        sys.exit(f"{tag}: FAIL, no cell models in {folder}")
    model_files.append(Path(folder) / "empty.v")
    return model_files, read_cell_ports(model_files)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Instances, assignments and ports of the top module of a flat netlist."""
    text = strip_comments(Path(path).read_text())
    match = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan_shift: module {TOP} not found in {path}")
    body = match.group(1)
    instances = []
    assigns = []
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "output" and declaration.group(2):
                for name in declaration.group(5).split(","):
                    widths[net_name(name)] = int(declaration.group(3)) + 1
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if instance:
            cell, name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                if pin.group(2).strip():
                    pins[pin.group(1)] = net_name(pin.group(2))
            instances.append((cell, net_name(name), pins))
    return instances, assigns, widths


def base_cell(cell):
    match = VT_SUFFIX.match(cell)
    return match.group(1) + "R" if match else cell


def trace_chains(instances, assigns, cells, chains):
    """Follow each chain back from scan_out[i]; give its flops and inversions, or where it breaks."""
    drivers = {}
    for cell, name, pins in instances:
        directions = cells.get(base_cell(cell))
        if directions is None:
            continue
        for pin, net in pins.items():
            if directions.get(pin):
                drivers[net] = (cell, name, pins)
    aliases = {target: source for target, source in assigns}

    results = []
    for index in range(chains):
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        visited = set()
        fault = None
        while True:
            net = aliases.get(net, net)
            if net == f"scan_in[{index}]":
                break
            if net in visited:
                fault = f"loop at net {net}"
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                fault = f"net {net} has no driver on the chain's path"
                break
            cell, name, pins = driver
            if SCAN_FLOP.match(cell):
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif cell.startswith("BUF") or cell.startswith("HB"):
                net = pins.get("A", "")
            elif cell.startswith("INV") or cell.startswith("CKINV"):
                inversions += 1
                net = pins.get("A", "")
            else:
                fault = f"net {net} is driven by {name} ({cell}), not by a scan flop or buffer"
                break
        flops.reverse()
        results.append({"flops": flops, "inverting": inversions % 2 == 1, "fault": fault})
    return results


def write_vt_wrappers(instances, cells, path):
    """Give each LVT and SLVT cell of the netlist the RVT model, since the kit models RVT alone."""
    lines = ["// Threshold variants of the RVT cell models", "`timescale 1ns/10ps", ""]
    for cell in sorted({cell for cell, _, _ in instances}):
        match = VT_SUFFIX.match(cell)
        if not match or match.group(2) == "R":
            continue
        base = match.group(1) + "R"
        if base not in cells:
            sys.exit(f"scan_shift: no model for {cell}")
        pins = list(cells[base])
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {'output' if cells[base][pin] else 'input'} {pin};")
        lines.append(f"  {base} model ({', '.join(f'.{pin}({pin})' for pin in pins)});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def judge(trace, pattern, chain, index):
    """Compare one chain's output with its input; give the length and inversion seen."""
    outputs = [line[-1 - index] for line in trace]
    inputs = [word >> index & 1 for word in pattern]
    seen = None
    known = [k for k, value in enumerate(outputs) if value in "01"]
    if known:
        first = known[0]
        values = [int(outputs[k]) ^ inputs[k - first] for k in range(first, len(outputs)) if outputs[k] in "01"]
        if len(values) == len(outputs) - first and len(set(values)) == 1:
            seen = (first + 1, values[0] == 1)

    if chain["fault"] is not None:
        return False, seen
    length = len(chain["flops"])
    expected = [None] * (length - 1) + [b ^ chain["inverting"] for b in inputs[: len(inputs) - length + 1]]
    for k, value in enumerate(outputs):
        if expected[k] is None:
            if value in "01":
                return False, seen
        elif value != str(expected[k]):
            return False, seen
    return True, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="the project's simulation runner")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = Path(__file__).with_name("scan_shift_tb.sv")

    # Read the cell models
    model_files, cells = read_cell_models(args.cell_models, "scan_shift")
    print(f"scan_shift: {len(cells)} cell models, reading {args.netlist}")
    instances, assigns, widths = read_netlist(args.netlist)
    print(f"scan_shift: {len(instances)} instances, "
          f"{sum(1 for cell, _, _ in instances if SCAN_FLOP.match(cell))} scan flops")
    if widths.get("scan_out") != args.chains:
        sys.exit(f"scan_shift: FAIL, scan_out has {widths.get('scan_out')} bits, not {args.chains}")

    # Trace each chain through the netlist
    chains = trace_chains(instances, assigns, cells, args.chains)
    for index, chain in enumerate(chains):
        if chain["fault"]:
            print(f"scan_shift: chain {index} is broken: {chain['fault']}")
    longest = max([len(chain["flops"]) for chain in chains] + [1])

    # Shift a random pattern into every chain at once
    cycles = 2 * longest + MARGIN
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(args.chains) for _ in range(cycles)]
    pattern_file = out / "pattern.hex"
    pattern_file.write_text("".join(f"{word:03x}\n" for word in pattern))
    trace_file = out / "trace.txt"
    trace_file.unlink(missing_ok=True)
    wrappers = out / "vt_cells.v"
    write_vt_wrappers(instances, cells, wrappers)
    command = [args.simulator, "--top", "scan_shift_tb", "--log", str(out / "simulation.log"), "--netlist"]
    for model in model_files:
        command += ["--cells", str(model)]
    command += [str(wrappers), *args.macros, args.netlist, str(bench),
                f"+pattern={pattern_file}", f"+trace={trace_file}", f"+cycles={cycles}"]
    print(f"scan_shift: shifting {cycles} cycles at 10 ns")
    run = subprocess.run(command)
    if run.returncode != 0 or not trace_file.exists():
        sys.exit("scan_shift: FAIL, the simulation did not run")
    trace = trace_file.read_text().split()
    if len(trace) != cycles:
        sys.exit(f"scan_shift: FAIL, {len(trace)} cycles traced of {cycles}")

    # Judge each chain
    failed = 0
    for index, chain in enumerate(chains):
        passed, seen = judge(trace, pattern, chain, index)
        seen_text = f"seen {seen[0]} flops, {'inverting' if seen[1] else 'not inverting'}" if seen else "no shift seen"
        if chain["fault"]:
            print(f"scan_shift: FAIL chain {index}: broken ({chain['fault']}); {seen_text}")
        else:
            length = len(chain["flops"])
            expected = f"{length} flops, {'inverting' if chain['inverting'] else 'not inverting'}"
            print(f"scan_shift: {'PASS' if passed else 'FAIL'} chain {index}: {expected}; {seen_text}")
        failed += not passed
    # Count the flops on the chains; the spare flops stay off them
    chained = {name for chain in chains for name in chain["flops"]}
    spares = {name for cell, name, _ in instances if SCAN_FLOP.match(cell) and name.lstrip("\\").startswith("spare_")}
    flops = sum(1 for cell, _, _ in instances if SCAN_FLOP.match(cell)) - len(spares)
    print(f"scan_shift: {len(chained)} of {flops} scan flops on the chains, {len(spares)} spare flops off them")
    if len(chained - spares) != flops:
        print("scan_shift: FAIL, some scan flops are on no chain")
        failed += 1
    if chained & spares:
        print(f"scan_shift: FAIL, {len(chained & spares)} spare flops are on a chain")
        failed += 1
    if failed:
        sys.exit(f"scan_shift: FAIL, {failed} problems")
    print(f"scan_shift: PASS, {args.chains} chains")


if __name__ == "__main__":
    main()

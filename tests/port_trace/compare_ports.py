#!/usr/bin/env python3
"""Compare two port traces of balingen_mmu edge by edge."""

import argparse
import itertools
import pathlib
import re
import sys

PORTS = [
    "core_clk", "mac_clk", "core_rst_n", "mac_rst_n", "enq_valid", "enq_ready", "enq_data",
    "rsp_valid", "rsp_data", "deq_valid", "deq_ready", "deq_data", "rel_valid", "rel_data",
    "crd_in_valid", "crd_in_data", "crd_out_valid", "crd_out_data", "scan_en", "scan_in", "scan_out",
]
LINE = re.compile(r"^(\d+\.\d{3}) (core|mac)((?: \w+=[0-9a-fxz]+)+)$")

# A BLOCK_ID read answers {1, BLOCK_NUMBER 0x0B10, revision field}: 0x8B1004 from the compact
# derivative, 0x8B1005 from the low-power revision and 0x8B1006 from the ECC derivative. Each
# pair allows its own two answers and no other difference.
ALLOWED_PORT = "rsp_data"
BLOCK_IDS = {"compact": "8b1004", "lowpower": "8b1005", "ecc": "8b1006"}

REPORT_LIMIT = 10

# The ECC derivative's bench patch ends every run but its own ECC case with a read of ECC_CORRECTED
# and ECC_UNCORRECTED after the locked bench's last step, and its model checks that both read 0. Its
# trace therefore runs on past the low-power revision's end (11 or 12 edges in the twelve runs),
# where nothing is left to compare with. The comparison allows at most this many such edges.
ECC_TAIL_LIMIT = 24


def fail(message):
    print(f"compare_ports: FAIL {message}")


def parse(text, name, number):
    match = LINE.match(text.rstrip("\n").lower())
    if not match:
        return None, f"{name} line {number}: cannot parse"
    values = {}
    names = []
    for item in match.group(3).split():
        port, value = item.split("=")
        names.append(port)
        values[port] = value
    if names != PORTS:
        return None, f"{name} line {number}: ports {' '.join(names)} are not the trace's ports"
    return (match.group(1), match.group(2), values), None


def tail_edges(path, first):
    """Parse the lines after the first ones of a trace; return the first problem, or None."""
    with path.open() as trace:
        for number, text in enumerate(trace, start=1):
            if number > first:
                _, problem = parse(text, path.name, number)
                if problem is not None:
                    return problem
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="trace of the earlier revision")
    parser.add_argument("--revision", required=True, help="trace of the later revision")
    parser.add_argument("--pair", default="compact,lowpower", choices=["compact,lowpower", "lowpower,ecc"],
                        help="the two revisions, which set the BLOCK_ID answers allowed to differ")
    parser.add_argument("--name", default="trace", help="run name for the report")
    args = parser.parse_args()
    allowed_reference, allowed_revision = (BLOCK_IDS[name] for name in args.pair.split(","))

    files = {"reference": pathlib.Path(args.reference), "revision": pathlib.Path(args.revision)}
    for role, path in files.items():
        if not path.is_file():
            fail(f"{args.name}: {role} trace {path} is missing")
            return 1
        if path.stat().st_size == 0:
            fail(f"{args.name}: {role} trace {path} is empty")
            return 1
    print(f"compare_ports: {args.name}: {files['reference']} against {files['revision']}")

    differences = 0
    edges = {"core": 0, "mac": 0}
    block_id_reads = 0
    block_id_lines = 0
    reference_lines = revision_lines = 0

    # Walk both traces together, stopping at the report limit
    with files["reference"].open() as reference, files["revision"].open() as revision:
        for number, (left, right) in enumerate(itertools.zip_longest(reference, revision), start=1):
            if left is None or right is None:
                reference_lines = number - 1 + (left is not None) + sum(1 for _ in reference)
                revision_lines = number - 1 + (right is not None) + sum(1 for _ in revision)
                break
            reference_lines = revision_lines = number

            left_edge, problem = parse(left, files["reference"].name, number)
            if problem is None:
                right_edge, problem = parse(right, files["revision"].name, number)
            if problem is not None:
                fail(f"{args.name}: {problem}")
                return 1

            time, clock, left_values = left_edge
            if right_edge[:2] != (time, clock):
                fail(f"{args.name}: line {number}: edge {time} ns {clock} against {right_edge[0]} ns {right_edge[1]}")
                return 1
            right_values = right_edge[2]
            edges[clock] += 1

            for port in PORTS:
                left_value = left_values[port]
                right_value = right_values[port]
                if left_value == right_value:
                    continue
                if port == ALLOWED_PORT and (left_value, right_value) == (allowed_reference, allowed_revision):
                    block_id_lines += 1
                    if clock == "core" and left_values["rsp_valid"] == "1" and right_values["rsp_valid"] == "1":
                        block_id_reads += 1
                    continue
                differences += 1
                fail(f"{args.name}: line {number}, {time} ns, {clock} edge: {port} {left_value} in "
                     f"{files['reference'].name}, {right_value} in {files['revision'].name}")
                if differences >= REPORT_LIMIT:
                    fail(f"{args.name}: stopped at {REPORT_LIMIT} differences")
                    return 1

    if differences:
        fail(f"{args.name}: {differences} differences")
        return 1
    tail_note = ""
    if args.pair == "lowpower,ecc" and 0 < revision_lines - reference_lines <= ECC_TAIL_LIMIT:
        problem = tail_edges(files["revision"], reference_lines)
        if problem is not None:
            fail(f"{args.name}: {problem}")
            return 1
        tail_note = (f"; {revision_lines - reference_lines} edges of the ECC bench's closing counter reads "
                     f"after the reference's end, not compared")
    elif reference_lines != revision_lines:
        fail(f"{args.name}: {files['reference'].name} has {reference_lines} lines, "
             f"{files['revision'].name} has {revision_lines}")
        return 1

    print(f"compare_ports: PASS {args.name}: {edges['core'] + edges['mac']} cycles compared "
          f"({edges['core']} core, {edges['mac']} mac), {block_id_reads} BLOCK_ID reads "
          f"({block_id_lines} lines with {ALLOWED_PORT} {allowed_reference} against {allowed_revision}){tail_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

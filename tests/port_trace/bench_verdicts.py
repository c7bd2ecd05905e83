#!/usr/bin/env python3
"""Testbench verdicts of one run on every compared revision."""

import argparse
import pathlib
import re
import sys


def verdict(log):
    # First verdict line of a run's log
    if not log.exists():
        return f"no log {log}"
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"BENCH (PASS|FAIL)", line):
            return line.strip()
    return "no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run-dir", required=True, type=pathlib.Path, help="folder of one run's logs")
    parser.add_argument("--revisions", required=True, nargs="+")
    args = parser.parse_args()

    # Accept a failing run only when it fails alike, with the same first line, on every revision
    verdicts = {revision: verdict(args.run_dir / f"{revision}.log") for revision in args.revisions}
    distinct = set(verdicts.values())
    run = args.run_dir.name
    if distinct == {"BENCH PASS"}:
        return 0
    if len(distinct) == 1 and next(iter(distinct)).startswith("BENCH FAIL"):
        print(f"port-compare: note: the testbench fails {run} alike on every revision: {next(iter(distinct))}")
        return 0
    for revision, text in verdicts.items():
        print(f"port-compare: FAIL {run} on {revision}: {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

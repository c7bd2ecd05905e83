#!/usr/bin/env python3
"""Simulation arguments of one testbench run, from a design description."""

import argparse
import json
import pathlib
import sys


def run_name(plusargs):
    words = dict((word[1:].split("=", 1) + [""])[:2] for word in plusargs.split())
    name = words["test"]
    if "seed" in words:
        name += f"_{words['seed']}"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of a revision")
    parser.add_argument("--run", help="run name: the test, and _SEED for a seeded one")
    parser.add_argument("--runs-from", help="design.json whose bench runs to take, the revision's own by default")
    parser.add_argument("--list", action="store_true", help="print the run names")
    parser.add_argument("--plusargs", help="plusargs of a run that the bench does not list, instead of --run")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    listed = json.loads(pathlib.Path(args.runs_from).read_text())["bench"] if args.runs_from else bench
    runs = {run_name(plusargs): plusargs for plusargs in listed["plusargs"]}
    if args.list:
        print(" ".join(runs))
        return 0
    if args.plusargs:
        runs[args.run] = args.plusargs
    elif args.run not in runs:
        sys.exit(f"bench_run: FAIL no run {args.run} in {args.design} (runs: {' '.join(runs)})")

    # Take each macro's model from the bench's own folder
    include = bench["inc"][0]
    macros = [f"{include}/macros/{name}.sv" for name in design["macros"]]
    for path in macros:
        if not pathlib.Path(path).is_file():
            sys.exit(f"bench_run: FAIL no model {path} for macro")

    words = []
    for folder in bench["inc"]:
        words += ["--include", folder]
    for plusarg in runs[args.run].split():
        words += ["--plusarg", plusarg]
    words += design["files"] + macros + bench["files"]
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())

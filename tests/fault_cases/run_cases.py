#!/usr/bin/env python3
"""Fault cases of one revision, run and judged."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

CASES = [
    "dwrr_cached",
    "dwrr_busy",
    "dwrr_default",
    "dwrr_after_gaps",
    "four_queues_rate",
    "dwrr_after_stall",
    "dwrr_apart",
    "dwrr_subset",
    "dwrr_slow_link",
    "dwrr_full_load",
    "dwrr_stall_rate",
    "single_queue_gap",
    "zero_quantum",
    "reset_pulse",
    "credit_over_store",
    "credit_raised",
    "charge_rule",
]

BENCH = pathlib.Path(__file__).with_name("fault_cases_tb.sv")


def sources(design_path):
    design = json.loads(design_path.read_text())
    include = design["bench"]["inc"][0]
    macros = [pathlib.Path(include) / "macros" / f"{name}.sv" for name in design["macros"]]
    missing = [str(path) for path in macros + [pathlib.Path(name) for name in design["files"]] if not path.is_file()]
    if missing:
        sys.exit(f"fault-cases: FAIL missing sources: {' '.join(missing)}")
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    return design["files"] + [str(path) for path in macros] + [str(BENCH)], period


def judge(name, log_path, status):
    """The case's verdict line, and whether it passed."""
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    lines = text.splitlines()
    verdict = next((line for line in lines if re.match(rf"case {name}: (PASS|FAIL)", line)), None)
    bench = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    # Messages of the design's own assertions and of the simulator, apart from the bench's lines
    errors = [line for line in lines
              if re.search(r"\berror\b", line, re.IGNORECASE) and not line.startswith(("case ", "BENCH"))]
    passed = status == 0 and verdict is not None and verdict.startswith(f"case {name}: PASS") \
        and bench[-1:] == ["BENCH PASS"] and not errors
    if verdict is None:
        verdict = f"case {name}: FAIL no verdict in the log (simulation exit {status})"
    elif not passed and verdict.startswith(f"case {name}: PASS"):
        verdict = verdict.replace(": PASS", ": FAIL the bench's checks passed, but", 1)
    if errors:
        verdict += f" [{len(errors)} error messages, the first: {errors[0].strip()[:200]}]"
    if status != 0:
        verdict += f" [simulation exit {status}]"
    return passed, verdict


def run_case(name, arguments):
    log_path = arguments.out / f"{name}.log"
    words, period = sources(arguments.design)
    command = [arguments.simulator, "--top", "fault_cases_tb", "--log", str(log_path), "--zero-start",
               "--build-threads", "1", "--show", "^case|^BENCH"]
    for cells in arguments.cells:
        command += ["--cells", cells]
    command += ["--plusarg", f"+case={name}", "--plusarg", f"+period_ns={period}"] + words
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
        status = result.returncode
        (arguments.out / f"{name}.out").write_text(result.stdout)
    except subprocess.TimeoutExpired:
        return False, f"case {name}: FAIL timed out after {arguments.timeout} s", time.time() - start
    passed, verdict = judge(name, log_path, status)
    return passed, verdict, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=pathlib.Path, help="design.json of the revision")
    parser.add_argument("--revision", required=True, help="name of the revision, for the summary")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the logs")
    parser.add_argument("--simulator", required=True, help="the simulation script")
    parser.add_argument("--cells", action="append", default=[], help="cell models the RTL instantiates")
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--jobs", type=int, default=4, help="cases run at once (at most 4)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a case may take")
    arguments = parser.parse_args()

    names = arguments.case or CASES
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"fault-cases: FAIL unknown cases {' '.join(unknown)}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    sources(arguments.design)
    print(f"fault-cases {arguments.revision}: {len(names)} cases, {min(arguments.jobs, 4)} at once, logs in {arguments.out}",
          flush=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        futures = {pool.submit(run_case, name, arguments): name for name in names}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            passed, verdict, seconds = future.result()
            results[name] = passed
            print(f"{verdict} ({seconds:.0f} s)", flush=True)

    passed = sum(results.values())
    print(f"fault-cases {arguments.revision}: {passed} of {len(names)} passed")
    return 0 if passed == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Equal power windows of two sign-off runs

import argparse
import json
import pathlib
import sys


def window(path):
    report = pathlib.Path(path) / "report.json"
    if not report.is_file():
        sys.exit(f"check_workload_window: FAIL no {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "workload_ns" not in figures or "power_mw" not in figures:
        sys.exit(f"check_workload_window: FAIL {report} has no workload_ns or power_mw")
    return float(figures["workload_ns"]), float(figures["power_mw"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="sign-off folder of the part compared against")
    parser.add_argument("--revision", required=True, help="sign-off folder of the part under test")
    arguments = parser.parse_args()

    # Read both runs' window and power
    reference, reference_power = window(arguments.reference)
    revision, revision_power = window(arguments.revision)
    print(f"check_workload_window: {arguments.reference}: workload_ns {reference:,.3f}, power {reference_power:.3f} mW")
    print(f"check_workload_window: {arguments.revision}: workload_ns {revision:,.3f}, power {revision_power:.3f} mW")
    if reference != revision:
        sys.exit(f"check_workload_window: FAIL the windows differ by {revision - reference:,.3f} ns")
    print("check_workload_window: PASS, equal windows")


if __name__ == "__main__":
    main()

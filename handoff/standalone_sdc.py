#!/usr/bin/env python3
# Hand-off constraints from the project's SDC

import argparse
import os
import re
import sys

DELAYS = ("set_input_delay", "set_output_delay")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
CLOCK_TO_CLOCK = re.compile(r"-from \[get_clocks [^\[\]]+\] -to \[get_clocks [^\[\]]+\]\s*$")


def fail(message):
    print(f"standalone_sdc: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def commands(path):
    # Join continued lines, so that each entry is one whole command or comment
    entries = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1]
                continue
            entries.append(pending + line)
            pending = ""
    if pending:
        entries.append(pending)
    return entries


def settled(entries):
    # Replace a setting that the constraints take from the environment by its value in this run,
    # so that the written SDC stands alone
    kept = []
    index = 0
    while index < len(entries):
        match = re.match(r"\s*if \{\[info exists ::env\((\w+)\)\]\} \{\s*$", entries[index])
        if not match:
            kept.append(entries[index])
            index += 1
            continue
        name = match.group(1)
        body = entries[index + 1:index + 3]
        setting = re.match(r"\s*set (\w+) \$::env\((\w+)\)\s*$", body[0]) if len(body) == 2 else None
        if not setting or setting.group(2) != name or body[1].strip() != "}":
            fail(f"cannot settle this use of the environment: {entries[index].strip()}")
        while kept and (kept[-1].startswith("#") or not kept[-1].strip()):
            kept.pop()
        if name in os.environ:
            variable = setting.group(1)
            earlier = [position for position, entry in enumerate(kept) if re.match(rf"\s*set {variable}\s", entry)]
            if not earlier:
                fail(f"{name} overrides {variable}, which is not set before it")
            kept[earlier[-1]] = f"set {variable} {os.environ[name]}"
        index += 3
    return kept


def read_arrivals(path):
    # A line a clock: name, mean arrival of all registers, early and late arrival at the reference register, its pin
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                arrivals[fields[0]] = {"mean": float(fields[1]), "early": float(fields[2]), "late": float(fields[3]),
                                       "pin": fields[4]}
    if not arrivals:
        fail(f"no clock arrival in {path}")
    return arrivals


def model_sdc(arguments):
    kept = []
    drivers = 0
    dropped = 0
    for entry in settled(commands(arguments.sdc)):
        command = entry.split(None, 1)[0] if entry.strip() else ""

        # The model would count a driver on the clock port into every arc
        if command == "set_driving_cell":
            drivers += 1
            continue

        # Leave out bounds between two clocks. The model starts every port path unclocked, so
        # they reach no port arc, and the model writer warns about each one it leaves out.
        if command in EXCEPTIONS and CLOCK_TO_CLOCK.search(entry) and "-through" not in entry:
            dropped += 1
            continue
        if command in EXCEPTIONS and re.search(r"\s-(to|through|rise_to|fall_to|rise_through|fall_through)\s", entry):
            fail(f"{arguments.sdc}: the model would leave out this exception, so the model could be too tight: {entry.strip()}")
        kept.append(entry)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"standalone_sdc: {arguments.out}: {drivers} driver lines and {dropped} exceptions between clocks left out")


# The arrival that each budget counts from, as sign-off times it against the reference register:
# an input leaves when that register's clock arrives late (setup) or early (hold), and an output is
# taken when it arrives early (setup) or late (hold)
ARRIVAL = {("set_input_delay", "max"): ("+", "late"), ("set_input_delay", "min"): ("+", "early"),
           ("set_output_delay", "max"): ("-", "early"), ("set_output_delay", "min"): ("-", "late")}
CORNERS = {"slow": "SS", "fast": "FF"}


def delay_parts(entry):
    # The command, its side, its value and its objects, of a delay given against an at_mean_arrival result
    command = entry.split()[0]
    sides = re.findall(r"\s-(max|min)\s+(\S+)", entry)
    if command not in DELAYS or len(sides) != 1:
        fail(f"give -max and -min of a delay against the mean arrival in separate commands: {entry.strip()}")
    side, value = sides[0]
    rest = entry[entry.index(f"-{side} {value}") + len(f"-{side} {value}"):]
    objects = re.sub(r"\s-(add_delay|network_latency_included|source_latency_included)\b", "", rest).strip()
    return command, side, value, objects


def integration_sdc(arguments):
    arrivals = read_arrivals(arguments.arrivals)
    label = CORNERS[arguments.corner]
    entries = settled(commands(arguments.sdc))

    # The title below stands in for the project's own
    if entries and entries[0].startswith("#"):
        entries = entries[1:]
    while entries and not entries[0].strip():
        entries = entries[1:]

    # Clocks of the sign-off arrival function's results, and the outputs whose budgets count from each
    references = {}
    outputs = {}
    for entry in entries:
        match = re.match(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", entry)
        if match:
            references[match.group(1)] = match.group(2)
        used = re.findall(r"\{\*\}\$(\w+)", entry)
        if len(used) == 1 and used[0] in references and entry.split()[0] == "set_output_delay":
            command, side, value, objects = delay_parts(entry)
            if side == "max":
                outputs.setdefault(references[used[0]], []).append(objects)

    lines = [f"# Balingen-MMU {arguments.mode} mode at {label}, for integration",
             f"# Written by handoff/standalone_sdc.py from {arguments.sdc} and the final layout of the {arguments.revision} revision",
             ""]
    declared = set()
    for entry in entries:
        stripped = entry.strip()

        # The measured arrivals replace the sign-off arrival function
        if re.match(r"source\s", stripped):
            if "/opt/signoff/" not in stripped:
                fail(f"{arguments.sdc} sources a file that integration lacks: {stripped}")
            lines += ["# Each clock's budgets count from one register, the one whose arrival is nearest the mean of all",
                      f"# registers. Its early and late clock arrival in ps at {label}, with the drivers and derates above,",
                      "# from the routed layout. They hold for the routed tree, so the clocks are propagated.",
                      "set_propagated_clock [all_clocks]"]
            continue
        match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", stripped)
        if match:
            clock = match.group(2)
            if clock in declared:
                continue
            if clock not in arrivals:
                fail(f"no arrival of {clock} in {arguments.arrivals}")
            found = arrivals[clock]
            lines.append(f"# {clock}: {found['pin']}, mean of all registers {found['mean']:.1f}")
            for timing in ("early", "late"):
                lines.append(f"set {clock}_{timing} {found[timing]:.1f}")
            declared.add(clock)
            continue
        if "at_mean_arrival" in stripped or "mean_clock_arrival" in stripped:
            fail(f"unknown use of the sign-off arrival function: {stripped}")

        # A delay against the arrival function's result becomes a delay against the clock plus the arrival
        used = re.findall(r"\{\*\}\$(\w+)", entry)
        if used:
            if len(used) != 1 or used[0] not in references:
                fail(f"cannot write this delay against the mean arrival: {stripped}")
            clock = references[used[0]]
            command, side, value, objects = delay_parts(entry)
            sign, timing = ARRIVAL[(command, side)]
            entry = entry.replace("{*}$" + used[0], f"-clock {clock}").replace(
                f"-{side} {value}", f"-{side} [expr {{{value} {sign} ${clock}_{timing}}}]", 1)
        lines.append(entry)

        # A bound that ignores clock latency counts an output's budget from time zero, so its paths to
        # the outputs above keep that budget only when the arrival comes off the bound as well
        bound = re.match(r"set_max_delay\s+-ignore_clock_latency\s+(\S+)\s+(-from\s+.*)$", stripped)
        if bound and " -to " not in stripped and " -through " not in stripped:
            value, start = bound.groups()
            if outputs:
                lines.append("# From these ports the outputs keep the budget that the bound above gives them with the clock")
                lines.append("# latency ignored: the arrival comes off the bound, as it comes off each output delay.")
            for clock, objects in outputs.items():
                for group in objects:
                    lines.append(f"set_max_delay -ignore_clock_latency [expr {{{value} - ${clock}_early}}] {start} -to {group}")

    text = "\n".join(lines).rstrip("\n") + "\n"
    if re.search(r"(^|\s)/(opt|work|tmp|home|root)/", text):
        fail("the written SDC still names a path on this machine")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"standalone_sdc: {arguments.out}: budgets at {label} count from "
          + ", ".join(f"{clock} {arrivals[clock]['early']:.1f} to {arrivals[clock]['late']:.1f} ps" for clock in sorted(declared)))


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)

    model = kinds.add_parser("model", help="the constraints that the timing model is written from")
    model.add_argument("--sdc", required=True)
    model.add_argument("--out", required=True)

    integration = kinds.add_parser("integration", help="stand-alone constraints of one mode at one corner")
    integration.add_argument("--sdc", required=True)
    integration.add_argument("--mode", required=True)
    integration.add_argument("--corner", required=True, choices=sorted(CORNERS))
    integration.add_argument("--revision", required=True)
    integration.add_argument("--arrivals", required=True, help="the clock arrivals that the hand-off session writes")
    integration.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.kind == "model":
        model_sdc(arguments)
    else:
        integration_sdc(arguments)


if __name__ == "__main__":
    main()

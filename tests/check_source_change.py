#!/usr/bin/env python3
# Two revisions' RTL differ only where allowed

import argparse
import difflib
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the RTL folder of the revision compared against")
    parser.add_argument("--revision", required=True, help="the RTL folder of the revision under test")
    parser.add_argument("--allow", action="append", default=[], metavar="REGEX",
                        help="a changed line that matches this pattern, on both sides, is allowed")
    parser.add_argument("--changes", metavar="FILE",
                        help="a list of further allowed changes, one a line: file | line in the revision | "
                             "changed lines | reason | first changed line; each must match one difference")
    arguments = parser.parse_args()

    reference = pathlib.Path(arguments.reference)
    revision = pathlib.Path(arguments.revision)
    allowed = [re.compile(pattern) for pattern in arguments.allow]
    failed = 0

    # Read the list of named changes
    changes = []
    if arguments.changes:
        for number, line in enumerate(pathlib.Path(arguments.changes).read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|", 4)]
            if len(fields) != 5 or not fields[1].isdigit() or not fields[2].isdigit() or not fields[3]:
                sys.exit(f"check_source_change: FAIL {arguments.changes} line {number} cannot be read: {line}")
            changes.append({"file": fields[0], "line": int(fields[1]), "lines": int(fields[2]),
                            "reason": fields[3], "first": fields[4], "used": 0})

    # Compare the file lists
    names = sorted({path.name for path in reference.glob("*.sv")} | {path.name for path in revision.glob("*.sv")})
    for name in names:
        if not (reference / name).is_file() or not (revision / name).is_file():
            print(f"check_source_change: FAIL {name} is in one revision only")
            failed += 1
    print(f"check_source_change: comparing {len(names)} files of {revision} with {reference}")

    # Compare each file line by line
    changed_lines = 0
    for name in names:
        if not (reference / name).is_file() or not (revision / name).is_file():
            continue
        before = (reference / name).read_text().splitlines()
        after = (revision / name).read_text().splitlines()
        for tag, first_start, first_end, second_start, second_end in \
                difflib.SequenceMatcher(None, before, after, autojunk=False).get_opcodes():
            if tag == "equal":
                continue
            removed = before[first_start:first_end]
            added = after[second_start:second_end]
            changed_lines += len(removed) + len(added)
            fits = (tag == "replace" and len(removed) == len(added)
                    and all(any(pattern.search(old) and pattern.search(new) for pattern in allowed)
                            for old, new in zip(removed, added)))
            first = (added or removed)[0].strip()
            named = [change for change in changes if change["file"] == name and change["line"] == second_start + 1
                     and change["first"] == first and change["lines"] == len(removed) + len(added)]
            if fits:
                for old, new in zip(removed, added):
                    print(f"check_source_change: allowed in {name}: {old.strip()} -> {new.strip()}")
            elif len(named) == 1:
                named[0]["used"] += 1
                print(f"check_source_change: named in {name} line {second_start + 1} "
                      f"({len(removed)} removed, {len(added)} added): {named[0]['reason']}")
            else:
                print(f"check_source_change: FAIL {name} lines {first_start + 1} to {first_end} "
                      f"({len(removed)} removed, {len(added)} added) are not an allowed change; "
                      f"listed as: {name} | {second_start + 1} | {len(removed) + len(added)} | REASON | {first}")
                failed += 1

    for change in changes:
        if change["used"] != 1:
            print(f"check_source_change: FAIL the change in {change['file']} line {change['line']} "
                  f"matched {change['used']} differences, not one")
            failed += 1

    if failed:
        sys.exit(f"check_source_change: FAIL {failed} differences")
    print(f"check_source_change: PASS, {changed_lines} changed lines, all allowed")


if __name__ == "__main__":
    main()

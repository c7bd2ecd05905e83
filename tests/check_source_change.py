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
    arguments = parser.parse_args()

    reference = pathlib.Path(arguments.reference)
    revision = pathlib.Path(arguments.revision)
    allowed = [re.compile(pattern) for pattern in arguments.allow]
    failed = 0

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
            if fits:
                for old, new in zip(removed, added):
                    print(f"check_source_change: allowed in {name}: {old.strip()} -> {new.strip()}")
            else:
                print(f"check_source_change: FAIL {name} lines {first_start + 1} to {first_end} "
                      f"({len(removed)} removed, {len(added)} added) are not an allowed change")
                failed += 1

    if failed:
        sys.exit(f"check_source_change: FAIL {failed} differences")
    print(f"check_source_change: PASS, {changed_lines} changed lines, all allowed")


if __name__ == "__main__":
    main()

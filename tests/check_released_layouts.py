#!/usr/bin/env python3
# Released layouts unchanged

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="revision and SHA-256 of its final DEF, a line each")
    parser.add_argument("--def", dest="defs", nargs=2, action="append", metavar=("REVISION", "DEF"), required=True)
    parser.add_argument("--write", action="store_true", help="write the table from the DEFs given")
    arguments = parser.parse_args()

    # Write the table from a release's layouts
    if arguments.write:
        lines = ["# Final DEF of each released revision, SHA-256; written by tests/check_released_layouts.py --write"]
        lines += [f"{revision} {digest(path)}" for revision, path in arguments.defs]
        pathlib.Path(arguments.table).write_text("\n".join(lines) + "\n")
        print(f"check_released_layouts: wrote {arguments.table}")
        return

    # Read the table
    expected = {}
    for line in pathlib.Path(arguments.table).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"check_released_layouts: FAIL unreadable line in {arguments.table}: {line}")
        expected[fields[0]] = fields[1]

    # Compare each final DEF with its release's
    failed = 0
    for revision, path in arguments.defs:
        if revision not in expected:
            print(f"check_released_layouts: FAIL {revision} has no entry in {arguments.table}")
            failed += 1
            continue
        if not pathlib.Path(path).is_file():
            print(f"check_released_layouts: FAIL no {path}")
            failed += 1
            continue
        found = digest(path)
        if found == expected[revision]:
            print(f"check_released_layouts: PASS {revision}: {path} is identical to the released layout")
        else:
            print(f"check_released_layouts: FAIL {revision}: {path} differs from the released layout ({found[:12]}, released {expected[revision][:12]})")
            failed += 1
    if failed:
        sys.exit(f"check_released_layouts: FAIL {failed} of {len(arguments.defs)} layouts")
    print(f"check_released_layouts: PASS {len(arguments.defs)} layouts")


if __name__ == "__main__":
    main()

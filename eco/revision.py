#!/usr/bin/env python3
"""Revision sources: a copy of the base RTL, bench and model with a revision's patches applied."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

BASE_FOLDERS = ["rtl", "tb", "model"]


def prefixed(paths, prefix):
    return [f"{prefix}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", required=True, nargs="+",
                        help="folders of patches, applied folder by folder and in name order within each")
    parser.add_argument("--out", required=True, help="the revision's build folder")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    source = out / "source"

    # Copy the base sources afresh
    print(f"revision: copying {', '.join(BASE_FOLDERS)} and design.json to {source}")
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in BASE_FOLDERS:
        shutil.copytree(folder, source / folder)
    shutil.copy("design.json", source / "design.json")

    # Apply the patches; any rejected hunk stops the build
    patches = []
    for folder in args.patches:
        found = sorted(pathlib.Path(folder).glob("*.patch"))
        if not found:
            sys.exit(f"revision: FAIL no patches in {folder}")
        patches += found
    for patch in patches:
        print(f"revision: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                                 "-d", str(source), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"revision: FAIL {patch} does not apply")

    # Point the design description at the copy, from the project's root
    design = json.loads((source / "design.json").read_text())
    prefix = source.as_posix()
    design["files"] = prefixed(design["files"], prefix)
    design["inc"] = prefixed(design["inc"], prefix)
    design["model"] = f"{prefix}/{design['model']}"
    design["bench"]["files"] = prefixed(design["bench"]["files"], prefix)
    design["bench"]["inc"] = prefixed(design["bench"]["inc"], prefix)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision: wrote {out / 'design.json'} with {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()

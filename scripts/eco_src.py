#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_src.py  Patched copy of the sources for an ECO
# ------------------------------------------------------------------------------
"""Copies rtl/, tb/ and model/ into a build folder, applies the ECO's patches
to the copy with patch -p1, and writes a design JSON for the copy whose RTL,
bench and model paths point into it. The frozen sources stay as they are.
Fails on a patch that does not apply cleanly (a reject, a fuzzy hunk or an
offset) and on a JSON path that the copy does not hold."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder, symlinks=True)

    for patch in arguments.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            fail(f"{patch} does not apply (exit {result.returncode}): {result.stderr.strip()}")
        if "offset" in result.stdout or "fuzz" in result.stdout:
            fail(f"{patch} applies only with an offset or fuzz: the frozen sources are not those it was made on")

    design = json.loads(Path(arguments.design).read_text())

    def moved(path):
        if path.split("/")[0] not in COPIED:
            return path
        new = str(out / path)
        if not Path(new).exists():
            fail(f"{new} named in {arguments.design} is not in the copy")
        return new

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {len(arguments.patch)} patches applied in {out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Patched source copy of metal revision 1"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ["rtl", "model", "tests"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
arguments = parser.parse_args()

# Copy the frozen sources
out = pathlib.Path(arguments.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for name in COPIED:
    shutil.copytree(ROOT / name, out / name, ignore=shutil.ignore_patterns("__pycache__"))
shutil.copy(ROOT / "design.json", out / "design.json")
print(f"metal1-source: copied {', '.join(COPIED)} and design.json to {out}")

# Apply each patch, which must apply exactly
for patch in arguments.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0",
                             "-d", str(out), "-i", str((ROOT / patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"metal1-source: {patch} does not apply")
    print(f"metal1-source: applied {patch}")

# Point the design description at the copy
def moved(path):
    first = pathlib.PurePosixPath(path).parts[0]
    return str(out / path) if first in COPIED else path

design = json.loads((out / "design.json").read_text())
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for macro in design.get("macros", []):
    macro["model"] = [moved(path) for path in macro["model"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"metal1-source: wrote {out / 'design.json'}")

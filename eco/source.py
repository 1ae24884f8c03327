#!/usr/bin/env python3
"""Writes the patched copy of a release: rtl/, tb/, models/ and doc/ copied to OUT, the patches applied in the
order given with patch -p1, and OUT/design.json naming the copy's files."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

out = Path(sys.argv[1])
patches = [Path(p).resolve() for p in sys.argv[2:]]

if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "models", "doc"):
    shutil.copytree(folder, out / folder)

for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)], cwd=out,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{patch.name} does not apply after the patches before it:\n{result.stdout}{result.stderr}")

# Paths of the copy, relative to the project's root like those of design.json
design = json.load(open("design.json"))
prefix = out.as_posix() + "/"


def moved(path):
    return prefix + path if path.split("/")[0] in ("rtl", "tb", "models", "doc") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(out / "design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"patched sources in {out}: {', '.join(p.name for p in patches)}")

"""Patched copy of the RTL and bench for a change of function"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the frozen design description")
    parser.add_argument("--out", required=True, help="folder of the copy, below the project root")
    parser.add_argument("--patch", action="append", default=[], help="patches, applied in order")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    design = json.loads(pathlib.Path(arguments.design).read_text())

    # Copy the sources and the bench
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy(arguments.design, out / "design.json")

    # Apply each patch, and stop on any hunk that does not apply cleanly
    for patch in arguments.patch:
        print(f"patch_copy: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"patch_copy: {patch} does not apply cleanly")

    # Point the description at the copy, reading back the patched one
    design = json.loads((out / "design.json").read_text())

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
            return str(out / path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"patch_copy: {len(design['files'])} RTL files and the bench in {out}")


if __name__ == "__main__":
    main()

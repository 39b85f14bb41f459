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
    scratch = out.with_name(out.name + ".new")

    # Copy the sources and the bench
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, scratch / folder)
    shutil.copy(arguments.design, scratch / "design.json")

    # Apply each patch, and stop on any hunk that does not apply cleanly
    for patch in arguments.patch:
        print(f"patch_copy: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(scratch),
                                 "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"patch_copy: {patch} does not apply cleanly")

    # Point the description at the copy
    design = json.loads((scratch / "design.json").read_text())

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
            return str(out / path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    (scratch / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    # Keep a file of the copy where its content is unchanged, so that only
    # what a patch changes is built again
    changed = 0
    for source in sorted(path for path in scratch.rglob("*") if path.is_file()):
        target = out / source.relative_to(scratch)
        if not target.exists() or target.read_bytes() != source.read_bytes():
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target)
            changed += 1
    for target in sorted(path for path in out.rglob("*") if path.is_file()):
        if not (scratch / target.relative_to(out)).exists():
            target.unlink()
            changed += 1
    shutil.rmtree(scratch)
    print(f"patch_copy: {changed} files of the copy changed")
    print(f"patch_copy: {len(design['files'])} RTL files and the bench in {out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True)
parser.add_argument("--rtl-dir", required=True)
parser.add_argument("--release-file", required=True, help="bench file that names the release")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.base) as handle:
    design = json.load(handle)

# Patched sources
files = []
for path in design["files"]:
    if not path.startswith("rtl/"):
        raise SystemExit(f"error: {path} is not under rtl/, so the patch cannot reach it")
    files.append(os.path.join(arguments.rtl_dir, os.path.basename(path)))
design["files"] = files

# Release package of the bench
bench_files = design["bench"]["files"]
released = [path for path in bench_files if os.path.basename(path).startswith("release_")]
if len(released) != 1:
    raise SystemExit(f"error: the bench names {len(released)} release files, and exactly one is replaced")
bench_files[bench_files.index(released[0])] = arguments.release_file

with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

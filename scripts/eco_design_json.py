#!/usr/bin/env python3
import argparse
import json
import os
import sys

PARTS = ("rtl", "model", "tb")

parser = argparse.ArgumentParser()
parser.add_argument("--name", default="eco-source")
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--tests")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# PATHS
# Every path into rtl/, model/ or tb/ beside the design file is moved into the patched copy. A design file
# in the repository's root names the repository's parts, and one in an earlier patched copy names that
# copy's. The specification and the flow files are not copied, so they keep their place in the repository.
folder = os.path.dirname(arguments.design)
copied = tuple(os.path.normpath(os.path.join(folder, part)) + "/" for part in PARTS)
origin = arguments.design if folder else "the base"
moved = []


def move(item):
    if isinstance(item, dict):
        return {key: move(value) for key, value in item.items()}
    if isinstance(item, list):
        return [move(value) for value in item]
    if isinstance(item, str) and item.startswith(copied):
        path = os.path.join(arguments.source, os.path.relpath(item, folder or "."))
        moved.append(path)
        return path
    return item


design = move(design)

missing = [path for path in moved if not os.path.isfile(path)]
if missing:
    sys.exit("%s: not in the patched copy: %s" % (arguments.name, " ".join(missing)))

# ECO RUNS
if arguments.tests and os.path.isfile(arguments.tests):
    runs = design["bench"]["plusargs"]
    with open(arguments.tests) as handle:
        for line in handle:
            run = line.strip()
            if not run or run.startswith("#"):
                continue
            if run in runs:
                sys.exit("%s: run '%s' of %s is already a run of %s" % (
                    arguments.name, run, arguments.tests, origin))
            runs.append(run)

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("%s: %s names %d moved files and %d bench runs" % (
    arguments.name, arguments.output, len(moved), len(design["bench"]["plusargs"])))

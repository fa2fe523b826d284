#!/usr/bin/env python3
import argparse
import json
import os
import sys

COPIED = ("rtl/", "model/", "tb/")

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--tests")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# PATHS
# Every path into rtl/, model/ or tb/ is moved into the patched copy. The specification and the flow
# files are not copied, so they keep their place in the repository.
moved = []


def move(item):
    if isinstance(item, dict):
        return {key: move(value) for key, value in item.items()}
    if isinstance(item, list):
        return [move(value) for value in item]
    if isinstance(item, str) and item.startswith(COPIED):
        path = os.path.join(arguments.source, item)
        moved.append(path)
        return path
    return item


design = move(design)

missing = [path for path in moved if not os.path.isfile(path)]
if missing:
    sys.exit("eco-source: not in the patched copy: " + " ".join(missing))

# ECO RUNS
if arguments.tests and os.path.isfile(arguments.tests):
    runs = design["bench"]["plusargs"]
    with open(arguments.tests) as handle:
        for line in handle:
            run = line.strip()
            if not run or run.startswith("#"):
                continue
            if run in runs:
                sys.exit("eco-source: run '%s' of %s is already a run of the base" % (run, arguments.tests))
            runs.append(run)

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("eco-source: %s names %d moved files and %d bench runs" % (
    arguments.output, len(moved), len(design["bench"]["plusargs"])))

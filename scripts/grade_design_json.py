#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# PERIOD
# The grade's functional SDC gives the clk_core period, as it does for synthesis and the flow.
with open(arguments.sdc) as handle:
    found = re.findall(r"^create_clock -name clk_core -period ([0-9.]+) ", handle.read(), re.MULTILINE)
if len(found) != 1:
    sys.exit("grade-design: %s: %d clk_core periods" % (arguments.sdc, len(found)))
period = float(found[0])

with open(arguments.design) as handle:
    design = json.load(handle)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit("grade-design: %s: no single clk_core clock" % arguments.design)
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
design["flow"]["sdc"] = [arguments.sdc]

# The file is written only when its content changes.
text = json.dumps(design, indent=2) + "\n"
try:
    with open(arguments.output) as handle:
        unchanged = handle.read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(arguments.output, "w") as handle:
        handle.write(text)
print("grade-design: %s states clk_core at %.1f ns" % (arguments.output, period))

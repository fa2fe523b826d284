#!/usr/bin/env python3
"""Setup slack of sign-off's worst endpoints beside the flow's final reading of the same endpoints."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="the final stage's 8_final_worst.txt")
parser.add_argument("--signoff", required=True, help="sign-off's timing/func/slow_1p08V_125C/sta.tsv")
parser.add_argument("--count", type=int, default=10)
parser.add_argument("--bound", type=float, default=0.05, help="largest difference allowed, ns")
arguments = parser.parse_args()

# FLOW
flow = {}
row = re.compile(r"^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
with open(arguments.flow) as handle:
    for line in handle:
        found = row.match(line.strip())
        if found:
            endpoint = found.group(1).replace("\\", "")
            flow[endpoint] = min(float(found.group(4)), flow.get(endpoint, float("inf")))
if not flow:
    sys.exit("compare_slack: no endpoint rows in %s" % arguments.flow)

# SIGN-OFF
signoff = {}
with open(arguments.signoff) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 7 and fields[:3] == ["slack", "max", "setup"]:
            endpoint = fields[5]
            slack = float(fields[4])
            if endpoint not in signoff or slack < signoff[endpoint][0]:
                signoff[endpoint] = (slack, fields[6])
if not signoff:
    sys.exit("compare_slack: no setup slack rows in %s" % arguments.signoff)

# TABLE
worst = sorted(signoff.items(), key=lambda item: item[1][0])[:arguments.count]
failures = 0
print("| endpoint | startpoint | sign-off (ns) | flow (ns) | flow - sign-off (ns) |")
print("|---|---|---|---|---|")
for endpoint, (slack, startpoint) in worst:
    if endpoint not in flow:
        failures += 1
        print("| %s | %s | %.3f | not among the flow's worst | |" % (endpoint, startpoint, slack))
        continue
    difference = flow[endpoint] - slack
    if abs(difference) > arguments.bound:
        failures += 1
    print("| %s | %s | %.3f | %.3f | %+.3f |" % (endpoint, startpoint, slack, flow[endpoint], difference))
print("COMPARE %s: %d of %d endpoints differ by more than %.3f ns or are missing" % (
    "FAIL" if failures else "PASS", failures, len(worst), arguments.bound))
sys.exit(1 if failures else 0)

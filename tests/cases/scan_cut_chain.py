#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

# Ties the scan input of the middle flop of one chain low, so that the chain is cut there.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chain", type=int, default=3)
arguments = parser.parse_args()

instances, assigns = scan_chains.read_netlist(arguments.netlist)
design = scan_chains.Design(instances, assigns, scan_chains.read_liberty(arguments.liberty))
flops, inverted, error = design.trace(arguments.chain)
if error or len(flops) < 3:
    sys.exit("chain %d cannot be cut: %s" % (arguments.chain, error or "%d flops" % len(flops)))
victim = flops[len(flops) // 2]

with open(arguments.netlist) as netlist:
    text = netlist.read()
name = re.escape("\\" + victim + " ") if not re.fullmatch(r"[\w$]+", victim) else re.escape(victim) + r"\b"
statement = re.compile(r"(\b[\w$]+\s+" + name + r"\s*\()(.*?)(\);)", flags=re.S)
matches = list(statement.finditer(text))
if len(matches) != 1:
    sys.exit("instance %s found %d times" % (victim, len(matches)))
match = matches[0]
body, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^()\s]*)\s*\)", ".SCD(1'b0)", match.group(2))
if count != 1:
    sys.exit("instance %s has %d SCD pins" % (victim, count))

with open(arguments.output, "w") as output:
    output.write(text[:match.start(2)] + body + text[match.end(2):])
print("CASE chain %d cut at flop %d of %d (%s), its SCD tied low" % (
    arguments.chain, len(flops) // 2 + 1, len(flops), victim))

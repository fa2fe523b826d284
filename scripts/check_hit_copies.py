#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--banks", type=int, default=8)
parser.add_argument("--bytes", type=int, default=4)
arguments = parser.parse_args()

# NETLIST
# Each instance as its cell, its name and its connections, from the flat netlist that synthesis writes.
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(\s*$")
pin_pattern = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
instances = {}
loads = defaultdict(int)
with open(arguments.netlist) as handle:
    current = None
    for line in handle:
        match = instance_pattern.match(line)
        if match:
            current = match.group(2).lstrip("\\")
            instances[current] = {"cell": match.group(1), "pins": {}}
            continue
        if current is None:
            continue
        match = pin_pattern.match(line)
        if match:
            net = match.group(2).strip()
            instances[current]["pins"][match.group(1)] = net
            if match.group(1) not in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"):
                loads[net] += 1
        elif line.strip() == ");":
            current = None
if not instances:
    sys.exit("FAIL hit copies: no instances read from %s" % arguments.netlist)

# COPIES
# Every bank must keep one register a byte for each forward hit, each driving a net of its own with loads.
failures = 0
for bank in range(arguments.banks):
    for hit in ("one", "two"):
        outputs = set()
        inputs = set()
        for byte in range(arguments.bytes):
            name = "gen_bank[%d].u_bank.gen_hit[%d].u_forward_%s_hit.q_reg" % (bank, byte, hit)
            instance = instances.get(name)
            if instance is None:
                print("FAIL hit copies: %s is not in the netlist" % name)
                failures += 1
                continue
            if not instance["cell"].startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")):
                print("FAIL hit copies: %s is a %s, not a register" % (name, instance["cell"]))
                failures += 1
                continue
            output = instance["pins"].get("Q")
            if output is None or loads[output] == 0:
                print("FAIL hit copies: %s drives no load" % name)
                failures += 1
                continue
            outputs.add(output)
            inputs.add(instance["pins"].get("D"))
        if len(outputs) == arguments.bytes and len(inputs) != 1:
            print("FAIL hit copies: bank %d forward_%s_hit copies have %d inputs, not one" % (bank, hit, len(inputs)))
            failures += 1
        elif len(outputs) == arguments.bytes:
            print("PASS hit copies: bank %d forward_%s_hit has %d registers on %d nets" % (
                bank, hit, arguments.bytes, len(outputs)))
if failures:
    sys.exit("FAIL hit copies: %d failures in %s" % (failures, arguments.netlist))
print("PASS hit copies: %d registers in %d banks" % (2 * arguments.banks * arguments.bytes, arguments.banks))

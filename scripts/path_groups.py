#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="prefix of scripts/report_groups.tcl's files")
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--hold-cells", action="store_true")
arguments = parser.parse_args()

# GROUPS
# A path belongs to the first group whose start and end patterns it matches.
GROUPS = [
    ("reset recovery", None, r"/RESET_B$", None),
    ("reset port bounds", r"^(core_rst_n|presetn)$", None, None),
    ("event input", r"^ev_(valid|data)", None, None),
    ("ev_ready output", None, r"^ev_ready$", None),
    ("readout ports", r"^ro_ready$", None, None),
    ("readout ports", None, r"^ro_(valid|data|last)", None),
    ("APB ports", r"^apb_", None, None),
    ("APB ports", None, r"^apb_", None),
    ("scan ports", r"^scan_", None, None),
    ("scan ports", None, r"^scan_out", None),
    ("bank SRAM read", r"^gen_bank.*u_macro", None, None),
    ("table SRAM read", r"^u_lookup.*u_macro", None, None),
    ("bank loop to SRAM pins", r"^gen_bank\[(\d)\]", r"^gen_bank\[(\d)\].*u_macro", None),
    ("SRAM inputs", None, r"u_macro/", None),
    ("transform products", None, r"^u_transform_[ab]\.product", None),
    ("transform sums and moves", None, r"^u_transform_[ab]\.", None),
    ("crossbar to banks", r"^u_crossbar\.", r"^gen_bank", None),
    ("bank loop", r"^gen_bank\[(\d)\]", r"^gen_bank\[(\d)\]", None),
    ("CORDIC", None, r"^u_cordic\.", None),
    ("weights", None, r"^u_weights\.", None),
    ("bin map", None, r"^u_bin_map\.", None),
    ("line of response", None, r"^u_lor\.", None),
    ("crossbar", None, r"^u_crossbar\.", None),
    ("readout", None, r"^u_readout\.", None),
    ("readout", r"^u_readout\.", None, None),
    ("lookup", None, r"^u_lookup\.", None),
    ("ingest", None, r"^u_ingest\.", None),
    ("control and flags", None, r"^u_control\.", None),
    ("registers", None, r"^u_regs\.", None),
    ("core side of the APB crossing", None, r"^u_core_cdc\.", None),
    ("APB side", None, r"^u_apb\.", None),
    ("bank control", None, r"^gen_bank", None),
    ("reset synchronizers", None, r"^u_reset_", None),
    ("spare flops", None, r"^spare_", None),
    ("reset port buffers", r"^(core_rst_n|presetn)$", None, None),
]

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)\s*$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")


# Registers of the pclk domain; a path between a register of it and one of clk_core is a crossing.
APB_DOMAIN = re.compile(r"^(u_apb|u_reset_apb)\.")


def classify(start, end, path_group):
    if "/" in end and "." in start and "." in end and \
            bool(APB_DOMAIN.match(start)) != bool(APB_DOMAIN.match(end)):
        return "crossings (max delay)"
    for name, start_pattern, end_pattern, group in GROUPS:
        if group is not None:
            if path_group == group:
                return name
            continue
        start_match = re.search(start_pattern, start) if start_pattern else True
        end_match = re.search(end_pattern, end) if end_pattern else True
        if start_match and end_match:
            return name
    return "other: " + end.split(".")[0].split("/")[0]


def read(path):
    paths = []
    path_group = None
    unparsed = 0
    with open(path) as handle:
        for text in handle:
            text = text.rstrip()
            found = GROUP.match(text)
            if found:
                path_group = found.group(2)
                continue
            found = LINE.match(text)
            if found:
                start, _, end, _, slack = found.groups()
                paths.append((start, end, float(slack), path_group))
            elif text and not text.startswith(("-", "Startpoint", " ")) and "Slack" not in text:
                unparsed += 1
                print("unparsed: %s" % text, file=sys.stderr)
    if not paths or unparsed:
        sys.exit("path-groups: %s: %d paths, %d lines not read" % (path, len(paths), unparsed))
    return paths


def table(paths, near):
    groups = defaultdict(list)
    for start, end, slack, path_group in paths:
        groups[classify(start, end, path_group)].append((slack, start, end))
    rows = []
    for name, items in groups.items():
        items.sort()
        slack, start, end = items[0]
        rows.append((slack, name, len(items), sum(1 for item in items if item[0] < 0),
                     sum(1 for item in items if 0 <= item[0] < near), start, end))
    rows.sort()
    return rows


near = 0.05 * arguments.period
print("Setup, slow corner: worst slack by group; endpoints failing, and within %.2f ns (5%% of %.1f ns)" % (
    near, arguments.period))
print("%-28s %9s %9s %7s %7s  %s" % ("group", "slack", "endpoints", "failing", "near", "worst path"))
for slack, name, count, failing, close, start, end in table(read(arguments.report + ".setup.txt"), near):
    print("%-28s %9.3f %9d %7d %7d  %s -> %s" % (name, slack, count, failing, close, start, end))

print()
print("Hold, fast corner: worst slack by group")
for slack, name, count, failing, close, start, end in table(read(arguments.report + ".hold.txt"), 0.05):
    print("%-28s %9.3f %9d %7d %7d  %s -> %s" % (name, slack, count, failing, close, start, end))

def hold_cause(sink):
    sink = sink.replace("\\", "")
    if not sink:
        return "no register, SRAM or port found"
    if "/" not in sink:
        return "port " + sink
    instance, pin = sink.rsplit("/", 1)
    if pin in ("SCD", "SCE"):
        return "scan input of a flop"
    if instance.endswith("u_macro"):
        return "SRAM pin"
    if re.match(r"u_ingest\.event_", instance):
        return "event input registers (D)"
    if instance.startswith("u_apb."):
        return "APB registers (D)"
    unit = re.sub(r"\[\d+\]", "[*]", instance.split(".")[0])
    return "%s (%s)" % (unit, pin)


if arguments.hold_cells:
    counts = defaultdict(int)
    with open(arguments.report + ".hold_cells.tsv") as handle:
        next(handle)
        for text in handle:
            cell, master, sink = text.rstrip("\n").split("\t")
            counts[hold_cause(sink)] += 1
    print()
    print("Hold cells by the nearest register pin, SRAM pin or port they feed: %d" % sum(counts.values()))
    for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print("%-36s %7d" % (name, count))

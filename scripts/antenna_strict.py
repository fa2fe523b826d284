#!/usr/bin/env python3
"""Stricter antenna probe of a layout's GDS.

Writes a copy of the kit's antenna deck into the output folder with the three changes that the sign-off
command's notes give for this kit (signoff help closing, ihp-sg13g2): the net-wide diode flag is dropped, and
each layer's ratio is counted unless a diode of over 0.16 um2 is on the net as seen at that layer. The kit's deck
passes a gate whose net reaches a driver only through a higher metal; the copy does not. Runs the copy on the GDS
and lists each marked gate with its worst cumulative ratio (limit 200). Exit 1 on any marker; 2 when the deck
cannot be written, the run fails or its report cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# Each change must match the kit's deck exactly as often as stated, or the probe stops.
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)", 1),
]


def fail(message):
    print("ANTENNA PROBE ERROR " + message)
    sys.exit(2)


def strict_deck(kit_deck, out_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    for old, new, count in CHANGES:
        found = text.count(old)
        if found != count:
            fail("%s: %r found %d times, expected %d" % (kit_deck, old, found, count))
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", "script_dir = '%s'" % deck_dir, text)
    if count != 1:
        fail("%s: script_dir set %d times, expected 1" % (kit_deck, count))
    with open(out_deck, "w") as handle:
        handle.write(text)


def markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail("%s: %s" % (report, error))
    found = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if value.startswith("polygon:") or value.startswith("box:")]
        if not shapes:
            fail("%s: a %s marker without a shape" % (report, category))
        ratios = []
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: (\S+)$", value)
            if match:
                ratios.append(float(match.group(2)))
        entry = found.setdefault(shapes[0], {"rules": [], "ratio": 0.0})
        entry["rules"].append(category)
        entry["ratio"] = max([entry["ratio"]] + ratios)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="lmh_top")
    parser.add_argument("--out", required=True, help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail("no kit antenna deck at %s" % kit_deck)
    if not os.path.isfile(arguments.gds):
        fail("no GDS at %s" % arguments.gds)
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "antenna_strict.drc")
    report = os.path.join(arguments.out, "antenna_strict.lyrdb")
    log = os.path.join(arguments.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    strict_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(arguments.gds),
               "-rd", "topcell=" + arguments.top, "-rd", "report=" + os.path.abspath(report),
               "-rd", "threads=%d" % arguments.threads]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fail("klayout exited with %d, see %s" % (status, log))
    with open(log) as handle:
        executed = sum(1 for line in handle if "Executing rule" in line)
    if executed == 0:
        fail("no rule executed, see %s" % log)

    found = markers(report)
    for shape, entry in sorted(found.items()):
        print("MARKER %s ratio %.1f rules %s" % (shape, entry["ratio"], " ".join(sorted(set(entry["rules"])))))
    print("INFO %s: %d rule steps run, %d gates marked" % (arguments.gds, executed, len(found)))
    print("ANTENNA PROBE %s" % ("FAIL" if found else "PASS"))
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()

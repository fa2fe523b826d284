#!/usr/bin/env python3
# Moves the first port shape of one pin 2.4 um along y, as an abstract with a pin off the base's track would have it.
import sys
from decimal import Decimal

pin, source, target = sys.argv[1:4]
inside, moved, lines = False, False, []
for line in open(source):
    words = line.split()
    inside = inside or words == ["PIN", pin]
    if inside and not moved and words[:1] == ["RECT"] and len(words) == 6:
        left, bottom, right, top = (Decimal(value) for value in words[1:5])
        line = "%sRECT  %s %s %s %s ;\n" % (line[:line.index("RECT")], left, bottom + Decimal("2.4"), right,
                                            top + Decimal("2.4"))
        moved = True
    lines.append(line)
if not moved:
    sys.exit("lef_pin_moved: no RECT of pin %s in %s" % (pin, source))
open(target, "w").writelines(lines)

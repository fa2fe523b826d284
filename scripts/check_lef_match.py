#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

MACRO = "lmh_top"
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_IGNORED = ("SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY")
SHOWN = 4


class LefError(Exception):
    pass


def number(token):
    try:
        return format(Decimal(token).normalize(), "f")
    except InvalidOperation:
        raise LefError("%r is not a number" % token)


def word(token):
    try:
        return number(token)
    except LefError:
        return token


def shape(kind, values):
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "VIA":
        return (kind,) + tuple(values)
    coordinates = tuple(number(value) for value in values)
    if len(coordinates) != 4 if kind == "RECT" else len(coordinates) < 6 or len(coordinates) % 2:
        raise LefError("%s has %d coordinates" % (kind, len(coordinates)))
    return (kind,) + coordinates


# PARSER
# Only MACRO lmh_top is read, and any statement in it that is not understood stops the check.
def read_macro(path):
    macro = {"outline": {}, "pins": {}, "obstructions": set()}
    section, pin, layer, pending = None, None, None, []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            tokens = line.split("#")[0].replace(";", " ; ").split()
            if section is None:
                section = "macro" if tokens[:2] == ["MACRO", MACRO] else None
                continue
            if not tokens:
                continue
            try:
                if not pending and tokens[0] in ("PIN", "PORT", "OBS", "END"):
                    keyword, rest = tokens[0], tokens[1:]
                    if keyword == "PIN" and section == "macro" and len(rest) == 1 and rest[0] not in macro["pins"]:
                        section, pin = "pin", rest[0]
                        macro["pins"][pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
                    elif tokens == ["PORT"] and section == "pin" or tokens == ["OBS"] and section == "macro":
                        section, layer = keyword.lower(), None
                    elif tokens == ["END"] and section in ("port", "obs"):
                        section = "pin" if section == "port" else "macro"
                    elif keyword == "END" and section == "pin" and rest == [pin]:
                        section, pin = "macro", None
                    elif keyword == "END" and section == "macro" and rest == [MACRO]:
                        section = "closed"
                        break
                    else:
                        raise LefError("unexpected %r" % " ".join(tokens))
                    continue
                pending += tokens
                while ";" in pending:
                    end = pending.index(";")
                    statement, pending = pending[:end], pending[end + 1:]
                    keyword, rest = (statement or [""])[0], statement[1:]
                    if section == "macro" and keyword in OUTLINE:
                        macro["outline"][keyword] = " ".join(word(token) for token in rest)
                    elif section == "pin" and keyword in ("DIRECTION", "USE"):
                        macro["pins"][pin][keyword] = " ".join(rest)
                    elif section == "pin" and (keyword.startswith("ANTENNA") or keyword in PIN_IGNORED):
                        pass
                    elif section in ("port", "obs") and keyword == "LAYER" and rest:
                        layer = rest[0]
                        if section == "obs":
                            macro["obstructions"].add(layer)
                    elif section == "port" and keyword in ("RECT", "POLYGON", "VIA") and layer:
                        macro["pins"][pin]["shapes"].add((layer,) + shape(keyword, rest))
                    elif not (section == "obs" and keyword in ("RECT", "POLYGON", "VIA") and layer):
                        raise LefError("unparsed statement %r" % " ".join(statement))
            except LefError as error:
                raise LefError("%s line %d: %s" % (path, line_number, error))
    if section is None:
        raise LefError("%s has no MACRO %s" % (path, MACRO))
    if section != "closed":
        raise LefError("%s ends inside MACRO %s" % (path, MACRO))
    if not macro["pins"]:
        raise LefError("%s has no pins in MACRO %s" % (path, MACRO))
    return macro


def report(group, differences, summary):
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print("FAIL %s: %d difference%s, %s" % (group, len(differences), plural, "; ".join(differences[:SHOWN])))
    else:
        print("PASS %s: %s" % (group, summary))
    return bool(differences)


def first(shapes):
    return " (%s)" % " ".join(shapes[0]) if shapes else ""


def only(items, side):
    return ["%s only in the %s" % (item, side) for item in sorted(items)]


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--candidate", required=True)
arguments = parser.parse_args()

try:
    reference = read_macro(arguments.reference)
    candidate = read_macro(arguments.candidate)
except (LefError, OSError, UnicodeDecodeError) as error:
    sys.exit("FAIL parse: %s" % error)

# OUTLINE
outline = []
for keyword in sorted(set(reference["outline"]) | set(candidate["outline"])):
    wanted, found = reference["outline"].get(keyword, "absent"), candidate["outline"].get(keyword, "absent")
    if wanted != found:
        outline.append("%s %s in the candidate, %s in the reference" % (keyword, found, wanted))
failed = report("size", outline, ", ".join("%s %s" % item for item in sorted(reference["outline"].items())))

# PINS
pins = only(set(reference["pins"]) - set(candidate["pins"]), "reference")
pins += only(set(candidate["pins"]) - set(reference["pins"]), "candidate")
common = sorted(set(reference["pins"]) & set(candidate["pins"]))
for name in common:
    for keyword in ("DIRECTION", "USE"):
        wanted, found = reference["pins"][name][keyword], candidate["pins"][name][keyword]
        if wanted != found:
            pins.append("%s %s %s in the candidate, %s in the reference" % (name, keyword, found, wanted))
failed |= report("pins", pins, "%d pins with the same direction and use" % len(common))

# PORT SHAPES
# Shapes are compared per pin and layer as sets, so their order in the file does not matter.
shapes = []
for name in common:
    wanted, found = reference["pins"][name]["shapes"], candidate["pins"][name]["shapes"]
    for layer in sorted({item[0] for item in wanted | found}):
        missing = sorted(item[1:] for item in wanted - found if item[0] == layer)
        extra = sorted(item[1:] for item in found - wanted if item[0] == layer)
        if missing or extra:
            shapes.append("%s %s: %d missing%s, %d extra%s" % (
                name, layer, len(missing), first(missing), len(extra), first(extra)))
count = sum(len(reference["pins"][name]["shapes"]) for name in common)
failed |= report("shapes", shapes, "%d port shapes of %d pins" % (count, len(common)))

# OBSTRUCTION LAYERS
obstructions = only(reference["obstructions"] - candidate["obstructions"], "reference")
obstructions += only(candidate["obstructions"] - reference["obstructions"], "candidate")
failed |= report("obstruction layers", obstructions, " ".join(sorted(reference["obstructions"])) or "none")

if failed:
    sys.exit("FAIL %s does not match %s" % (arguments.candidate, arguments.reference))
print("PASS %s matches %s" % (arguments.candidate, arguments.reference))

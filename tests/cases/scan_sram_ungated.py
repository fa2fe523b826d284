#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

# Moves each named pin of one SRAM to a copy of the gate that drives it, with the copy's scan_en input tied
# inactive, so that the pin follows the functional enable in shift and no other pin changes.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--macro", default="u_lookup.u_table_a.u_macro")
parser.add_argument("--pins", default="A_MEN")
arguments = parser.parse_args()

instances, assigns = scan_chains.read_netlist(arguments.netlist)
cells = scan_chains.read_liberty(arguments.liberty)
design = scan_chains.Design(instances, assigns, cells)
if arguments.macro not in instances:
    sys.exit("no instance %s" % arguments.macro)


# GATE IN FRONT OF A PIN
def scan_en_parity(net):
    """Inversion between the scan_en port and a net through buffers and inverters alone, else None."""
    inverted = False
    for _ in range(100):
        if net == "scan_en":
            return inverted
        found = design.driver(net)
        if isinstance(found, str):
            return None
        if found[0] == "assign":
            net = found[1]
            continue
        step = design.through(found[1], found[2])
        if step is None:
            return None
        net, inverts = step
        inverted ^= inverts
    return None


def gate_in_front(net):
    """The first gate behind a net past buffers and inverters: (gate, output pin, inversion) or an error text."""
    inverted = False
    for _ in range(100):
        found = design.driver(net)
        if isinstance(found, str):
            return found
        if found[0] == "assign":
            net = found[1]
            continue
        step = design.through(found[1], found[2])
        if step is None:
            return found[1], found[2], inverted
        net, inverts = step
        inverted ^= inverts
    return "no gate found behind %s" % net


def instance_statement(text, name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[\w$]+", name) else re.escape(name) + r"\b"
    statement = re.compile(r"(\b[\w$]+\s+" + escaped + r"\s*\()(.*?)(\);)", flags=re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit("instance %s found %d times" % (name, len(matches)))
    return matches[0]


def connect(body, pin, net):
    body, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()\s]*)\s*\)", ".%s(%s)" % (pin, net), body)
    if count != 1:
        sys.exit("%d connections of pin %s" % (count, pin))
    return body


# EDIT
with open(arguments.netlist) as netlist:
    text = netlist.read()

declarations = []
copies = []
macro = instance_statement(text, arguments.macro)
macro_body = macro.group(2)
for index, macro_pin in enumerate(arguments.pins.split(",")):
    net = instances[arguments.macro][1].get(macro_pin)
    if not net:
        sys.exit("%s has no pin %s" % (arguments.macro, macro_pin))
    found = gate_in_front(net)
    if isinstance(found, str):
        sys.exit("%s %s: %s" % (arguments.macro, macro_pin, found))
    gate, output_pin, inverted = found
    master, pins = instances[gate]
    tied = [(pin, scan_en_parity(source)) for pin, source in pins.items()
             if cells.get(master, {}).get(pin, {}).get("direction") == "input"]
    tied = [(pin, parity) for pin, parity in tied if parity is not None]
    if len(tied) != 1:
        sys.exit("%s %s: gate %s (%s) has %d inputs from scan_en" % (
            arguments.macro, macro_pin, gate, master, len(tied)))
    scan_pin, parity = tied[0]

    copy = "case_ungated_%d" % index
    body = connect(instance_statement(text, gate).group(2), scan_pin, "1'b%d" % int(parity))
    body = connect(body, output_pin, copy + "_net")
    copies.append(" %s %s (%s);\n" % (master, copy, body.strip()))
    declarations.append(" wire %s_net;\n" % copy)
    if inverted:
        copies.append(" sg13g2_inv_1 %s_inv (.A(%s_net), .Y(%s_inverted));\n" % (copy, copy, copy))
        declarations.append(" wire %s_inverted;\n" % copy)
        macro_body = connect(macro_body, macro_pin, copy + "_inverted")
    else:
        macro_body = connect(macro_body, macro_pin, copy + "_net")
    print("CASE %s %s: moved to a copy of gate %s (%s) with %s tied to %d, was %s" % (
        arguments.macro, macro_pin, gate, master, scan_pin, int(parity), net))

# Declarations go after the module header, the copies before endmodule.
text = text[:macro.start(2)] + macro_body + text[macro.end(2):]
header = re.search(r"\bmodule\b[^;]*;\n", text)
text = text[:header.end()] + "".join(declarations) + text[header.end():]
end = text.index("endmodule", header.end())
text = text[:end] + "".join(copies) + text[end:]

with open(arguments.output, "w") as output:
    output.write(text)

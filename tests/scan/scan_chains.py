#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCK = ["clk_core"] * 7 + ["pclk"]


# LIBERTY
def read_liberty(path):
    """Pin directions and functions of every cell, by cell name."""
    cells = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {})
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell is not None:
                pin = cell.setdefault(match.group(1), {"direction": None, "function": None})
                continue
            if pin is None:
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match:
                pin["direction"] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match:
                pin["function"] = match.group(1).replace(" ", "")
    return cells


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def read_netlist(path):
    """Instances with their pin connections, and assign statements, of the first module."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = text.index("module")
    end = text.index("endmodule", start)
    body = text[start:end]
    instances = {}
    assigns = {}
    statement_pattern = re.compile(r"(?:\\\S+\s|[^;\\])+;")
    connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in statement_pattern.finditer(body):
        statement = match.group(0).strip().rstrip(";").strip()
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
            continue
        words = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not words or words.group(1) in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        pins = {pin: net_name(net) for pin, net in connection_pattern.findall(words.group(3))}
        instances[net_name(words.group(2))] = (words.group(1), pins)
    return instances, assigns


# TRACE
class Design:
    def __init__(self, instances, assigns, cells):
        self.instances = instances
        self.assigns = assigns
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net and cells.get(master, {}).get(pin, {}).get("direction") == "output":
                    self.drivers.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_scan_flop(self, name):
        return "SCD" in self.cells.get(self.master(name), {})

    def through(self, name, pin):
        """Input net and inversion of a single-input buffer or inverter, else None."""
        master, pins = self.instances[name]
        inputs = [p for p, d in self.cells.get(master, {}).items() if d["direction"] == "input"]
        if len(inputs) != 1:
            return None
        function = (self.cells[master][pin]["function"] or "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return pins.get(inputs[0]), False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return pins.get(inputs[0]), True
        return None

    def driver(self, net):
        """The one driver of a net: ('assign', net), ('cell', name, pin), or an error text."""
        if net in self.assigns:
            return ("assign", self.assigns[net])
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            return ("cell",) + drivers[0]
        if not drivers:
            return "net %s has no driver" % net
        return "net %s has %d drivers" % (net, len(drivers))

    def clock_root(self, net):
        for _ in range(100):
            if re.fullmatch(r"\w+", net or "") and net not in self.drivers and net not in self.assigns:
                return net
            found = self.driver(net)
            if isinstance(found, str):
                return None
            if found[0] == "assign":
                net = found[1]
                continue
            _, name, pin = found
            master, pins = self.instances[name]
            if pin == "GCLK" and "CLK" in pins:
                net = pins["CLK"]
                continue
            step = self.through(name, pin)
            if step is None:
                return None
            net = step[0]
        return None

    def trace(self, index):
        """Flops from scan_in to scan_out of one chain, the parity, and an error text or None."""
        net = "scan_out[%d]" % index
        source = "scan_in[%d]" % index
        flops = []
        inverted = False
        seen = set()
        while net != source:
            if net in seen:
                return flops, inverted, "loop at net %s" % net
            seen.add(net)
            if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", net):
                return flops, inverted, "cut: reached the constant %r" % net
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return flops, inverted, "reached %s" % net
            found = self.driver(net)
            if isinstance(found, str):
                return flops, inverted, found
            if found[0] == "assign":
                net = found[1]
                continue
            _, name, pin = found
            if self.is_scan_flop(name) and pin in ("Q", "Q_N"):
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = self.instances[name][1].get("SCD", "")
                continue
            step = self.through(name, pin)
            if step is None:
                return flops, inverted, "net %s is driven by %s (%s), not a flop or buffer" % (
                    net, name, self.master(name))
            net, inverts = step
            inverted ^= inverts
        flops.reverse()
        return flops, inverted, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plusargs", required=True, help="file written with the chain lengths for the testbench")
    parser.add_argument("--order", help="file written with every chain's flops, scan input first")
    arguments = parser.parse_args()

    instances, assigns = read_netlist(arguments.netlist)
    design = Design(instances, assigns, read_liberty(arguments.liberty))
    scan_flops = {name for name in instances if design.is_scan_flop(name)}
    print("SCAN netlist %s: %d instances, %d scan flops" % (arguments.netlist, len(instances), len(scan_flops)))

    failures = 0
    owner = {}
    plusargs = []
    order = []
    for index in range(CHAINS):
        flops, inverted, error = design.trace(index)
        roots = sorted({str(design.clock_root(instances[name][1].get("CLK", ""))) for name in flops})
        if error:
            failures += 1
            print("SCAN chain %d: broken, %s, %d flops traced back from scan_out" % (index, error, len(flops)))
            plusargs += ["+length%d=-1" % index, "+invert%d=0" % index]
        else:
            print("SCAN chain %d: %d flops, %s, clock %s" % (
                index, len(flops), "inverting" if inverted else "not inverting", " ".join(roots) or "none"))
            plusargs += ["+length%d=%d" % (index, len(flops)), "+invert%d=%d" % (index, int(inverted))]
        if roots and roots != [CHAIN_CLOCK[index]]:
            failures += 1
            print("SCAN chain %d: clocked by %s, must be %s alone" % (index, " ".join(roots), CHAIN_CLOCK[index]))
        for name in flops:
            if name in owner:
                failures += 1
                print("SCAN chain %d: flop %s is also on chain %d" % (index, name, owner[name]))
            owner[name] = index
            order.append("%d %s" % (index, name))

    missing = sorted(scan_flops - set(owner))
    if missing:
        failures += 1
        print("SCAN %d scan flops on no chain, for example %s" % (len(missing), " ".join(missing[:5])))

    with open(arguments.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    if arguments.order:
        with open(arguments.order, "w") as output:
            output.write("".join(line + "\n" for line in order))
    print("SCAN trace %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_scan_log.py
# Holds scan shift results to the chains of a layout
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Chains from a floorplan report
# ----------------------------------------------------------------------------


# Every SDFH stage drives its successor from QN, so a chain without
# inverters inverts when its flop count is odd.
def report_chains(path):
    expected = {}
    for line in open(path):
        found = re.search(r"chain (\d+): .* through (\d+) flops", line)
        if found:
            length = int(found.group(2))
            expected[int(found.group(1))] = (length, length % 2)
    return expected


# ----------------------------------------------------------------------------
# Chains from netlists
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=]))")


class NetlistError(Exception):
    pass


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    end = len(text.rstrip())
    while position < end:
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        position = found.end()
        yield next(group for group in found.groups() if group is not None)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{index}]" for index in select]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.token = next(self.stream, None)

    def take(self, wanted=None):
        token = self.token
        if token is None or (wanted is not None and token != wanted):
            raise NetlistError(f"{self.path}: expected '{wanted}', found '{token}'")
        self.token = next(self.stream, None)
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        if self.token == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    # Bits of a connection, most significant first. A constant gives None.
    def expression(self, module):
        if self.token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.token == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if self.token == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return module.bits(token, range(msb, lsb + step, step))
        return module.bits(token)

    def modules(self):
        while self.token is not None:
            self.take("module")
            module = Module(self.take())
            while self.take() != ";":
                pass
            while self.token != "endmodule":
                keyword = self.take()
                if keyword in ("input", "output", "inout", "wire"):
                    width = self.range() if self.token == "[" else None
                    names = [self.take()]
                    while self.token == ",":
                        self.take(",")
                        names.append(self.take())
                    self.take(";")
                    for name in names:
                        if width:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.directions[name] = keyword
                    continue
                if keyword == "assign":
                    target = self.expression(module)
                    self.take("=")
                    module.assigns.append((target, self.expression(module)))
                    self.take(";")
                    continue
                instance = self.take()
                pins = {}
                self.take("(")
                while self.token == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.token != ")" else []
                    self.take(")")
                    if self.token == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((keyword, instance, pins))
            self.take("endmodule")
            yield module


class Design:
    """Leaf cells of a netlist hierarchy, with nets joined across ports."""

    def __init__(self, paths, top):
        self.modules = {}
        for path in paths:
            for module in Parser(path).modules():
                self.modules[module.name] = module
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {' '.join(paths)}")
        self.parent = {}
        self.cells = []
        self.top = self.modules[top]
        self.flatten(self.top, "")

        # Pins are keyed by the root of their net once every port is joined.
        self.cells = [(cell, name, {pin: self.net(key) for pin, key in pins.items()})
                      for cell, name, pins in self.cells]
        self.loads = {}
        for index, (_, _, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((index, pin))

        self.inputs = {}
        for port, direction in self.top.directions.items():
            if direction == "input":
                for bit in self.top.bits(port):
                    self.inputs[self.net(("", bit))] = bit

    def net(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, path):
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"{path}{module.name}: assignment of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                if left is not None and right is not None:
                    self.join((path, left), (path, right))
        for cell, name, pins in module.instances:
            name = name.lstrip("\\")
            child = self.modules.get(cell)
            if child is None:
                leaf = {}
                for pin, bits in pins.items():
                    if len(bits) == 1 and bits[0] is not None:
                        leaf[pin] = (path, bits[0])
                self.cells.append((cell, path + name, leaf))
                continue
            inner = f"{path}{name}/"
            for pin, bits in pins.items():
                ports = child.bits(pin)
                if len(ports) != len(bits):
                    raise NetlistError(f"{path}{name}.{pin}: {len(bits)} bits on a port of {len(ports)}")
                for port, bit in zip(ports, bits):
                    if bit is not None:
                        self.join((inner, port), (path, bit))
            self.flatten(child, inner)


def is_scan_flop(cell):
    return cell.startswith("SDF")


# Scan inputs that a net reaches through buffers and inverters (repair also
# uses the clock inverters CKINVDC as buffers), each with the
# parity of the inverters on its way, and the parity with which it reaches
# the output port (None where it does not).
def scan_loads(design, net, port):
    flops = []
    reaches = None
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            reaches = parity
        for index, pin in design.loads.get(net, []):
            cell, _, pins = design.cells[index]
            if is_scan_flop(cell) and pin == "SI":
                flops.append((index, parity))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], parity ^ bool(re.match(r"(INV|CKINV)", cell))))
    return flops, reaches


# Output pins of the library cells. A net without exactly one of them and
# without a top-level input has no driver that the clock trace can follow.
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


# Top-level input that drives a net through buffers, inverters and the CLK
# input of clock gates, or why none does. Results are kept per net in roots.
def clock_root(design, net, roots):
    path = []
    root = None
    while root is None:
        if net in roots:
            root = roots[net]
            break
        if net in path:
            root = (None, "a loop in its clock net")
            break
        path.append(net)
        if net in design.inputs:
            root = (design.inputs[net], None)
            break
        drivers = [(index, pin) for index, pin in design.loads.get(net, []) if pin in OUTPUTS]
        if len(drivers) != 1:
            root = (None, f"{len(drivers)} drivers on its clock net")
            break
        index, pin = drivers[0]
        cell, name, pins = design.cells[index]
        if re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "Y" and "A" in pins:
            net = pins["A"]
        elif cell.startswith("ICG") and pin == "GCLK" and "CLK" in pins:
            net = pins["CLK"]
        else:
            root = (None, f"its clock from {cell} {name}.{pin}")
    for step in path:
        roots[step] = root
    return root


def chain_clocks(design, members, clocks):
    lines = []
    roots = {}
    for k, flops in sorted(members.items()):
        wanted = clocks.get(k, clocks.get(None))
        counts = {}
        faults = []
        for index in flops:
            _, name, pins = design.cells[index]
            clock, reason = clock_root(design, pins["CLK"], roots) if "CLK" in pins else (None, "no clock net")
            counts[clock or "untraced"] = counts.get(clock or "untraced", 0) + 1
            if clock is None:
                faults.append(f"{name} has {reason}")
            elif wanted is not None and clock != wanted:
                faults.append(f"{name} is clocked by {clock}")
        tally = ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items()))
        lines.append((wanted is not None and not faults,
                      f"chain {k}: {len(flops)} flops, clock {wanted or 'not given'}, flops by clock: {tally}"))

        # A mixed chain can hold thousands of foreign flops, so only the
        # first few are named.
        for fault in faults[:5]:
            lines.append((False, f"chain {k}: {fault}"))
        if len(faults) > 5:
            lines.append((False, f"chain {k}: {len(faults) - 5} more flops off clock {wanted}"))
    return lines


def netlist_chains(paths, top, clocks):
    design = Design(paths, top)
    if "scan_in" not in design.top.widths:
        raise NetlistError(f"no scan_in bus on {top}")
    chains = sorted(int(re.search(r"\d+", port).group()) for port in design.top.bits("scan_in"))
    expected = {}
    members = {}
    lines = []
    chained = 0
    for k in chains:
        net = design.net(("", f"scan_in[{k}]"))
        port = design.net(("", f"scan_out[{k}]"))
        length = 0
        inversions = 0
        fault = ""
        visited = set()
        chain_flops = []
        last = "scan_in"
        while True:
            flops, reaches = scan_loads(design, net, port)
            if reaches is not None and not flops:
                inversions += reaches
                break
            if len(flops) != 1:
                fault = f"{len(flops)} scan inputs driven by {last}"
                break
            index, parity = flops[0]
            cell, name, pins = design.cells[index]
            if index in visited:
                fault = f"a loop at {name}"
                break
            visited.add(index)
            chain_flops.append(index)
            length += 1
            inversions += parity + 1
            last = name
            if "QN" not in pins:
                fault = f"no QN net at {name}"
                break
            net = pins["QN"]
        if not fault and length == 0:
            fault = "no flops"
        chained += length
        if fault:
            lines.append((False, f"chain {k}: scan_in[{k}] to scan_out[{k}] broken, {fault}"))
        else:
            expected[k] = (length, inversions % 2)
            members[k] = chain_flops
    flops = sum(1 for cell, _, _ in design.cells if is_scan_flop(cell))
    lines.append((flops > 0 and chained == flops, f"{chained} of {flops} scan flops of the netlist in the chains"))
    lines += chain_clocks(design, members, clocks)
    return expected, lines


# ----------------------------------------------------------------------------
# Shift results
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("simulation_log")
parser.add_argument("floorplan_report", nargs="?")
parser.add_argument("--netlist", action="append", default=[])
parser.add_argument("--top")
parser.add_argument("--clock", action="append", default=[], metavar="[CHAIN=]PORT",
                    help="clock of every chain, or of one chain")
options = parser.parse_args()

# The chains' clocks can only be traced in a netlist, so one is required
# even where the lengths come from the database.
if not (options.netlist and options.top):
    parser.error("give the netlists and --top")

clocks = {}
for setting in options.clock:
    chain, _, port = setting.rpartition("=")
    if (chain and not chain.isdigit()) or not port:
        parser.error(f"--clock {setting}: give PORT or CHAIN=PORT")
    clocks[int(chain) if chain else None] = port

sources = []
if options.floorplan_report:
    sources.append(("the database", report_chains(options.floorplan_report)))
try:
    expected, lines = netlist_chains(options.netlist, options.top, clocks)
except (NetlistError, OSError) as error:
    print(f"FAIL  netlist: {error}")
    print("CHECK FAIL")
    sys.exit(1)
sources.append(("the netlist", expected))

measured = {}
broken = []
for line in open(options.simulation_log):
    found = re.match(r"CHAIN (\d+) LENGTH (\d+) INVERTED (\d+)", line)
    if found:
        measured[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    found = re.match(r"CHAIN (\d+) BROKEN", line)
    if found:
        broken.append(int(found.group(1)))

failed = False
for source, expected in sources:
    if not expected:
        print(f"FAIL  no whole chain in {source}")
        failed = True
for ok, text in lines:
    print(f"{'pass' if ok else 'FAIL'}  {text}")
    failed |= not ok

chains = set(measured) | set(broken)
for _, expected in sources:
    chains |= set(expected)
for chain in sorted(chains):
    if chain in broken or chain not in measured:
        print(f"FAIL  chain {chain}: no shift seen from scan_in[{chain}] to scan_out[{chain}]")
        failed = True
        continue
    length, inverted = measured[chain]
    for source, expected in sources:
        if chain not in expected:
            print(f"FAIL  chain {chain}: {length} cycles, but no whole chain {chain} in {source}")
            failed = True
            continue
        flops, polarity = expected[chain]
        ok = length == flops and inverted == polarity
        print(f"{'pass' if ok else 'FAIL'}  chain {chain}: {length} cycles, {'inverted' if inverted else 'true'}, "
              f"{flops} flops {'inverting' if polarity else 'not inverting'} in {source}")
        failed |= not ok

print("CHECK FAIL" if failed else "CHECK PASS")
sys.exit(1 if failed else 0)

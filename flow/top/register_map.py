#!/usr/bin/env python3
# ============================================================================
# register_map.py
# Maps the registers of two references and a netlist by name
# ============================================================================

import argparse
import re
import sys

WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
REGISTER = re.compile(r"\\\$(\w*(?:dff|latch)\w*)\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def plain(name):
    return name.strip().lstrip("\\").strip()


def pin(body, name):
    match = re.search(r"\." + name + r"\((.*?)\)\s*(?:,|$)", body, re.S)
    return plain(match.group(1)) if match else ""


# An output names a whole wire, or a select of one after the wire's name
def split_select(output):
    output = output.strip()
    if output.startswith("\\"):
        name, _, rest = output[1:].partition(" ")
    else:
        name, rest = re.match(r"(\w+)\s*(.*)$", output).groups()
    select = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest.strip())
    if rest.strip() and not select:
        sys.exit(f"register_map: register output '{output}' is not a wire or a select of one")
    return name, select


# Registers of a word-level reference: width, clock and bit names
def reference_registers(path):
    text = open(path).read()
    wires = {plain(name): int(low) if high else None for high, low, name in WIRE.findall(text)}
    registers = {}
    for _, parameters, body in REGISTER.findall(text):
        width = int(re.search(r"WIDTH\(32'd(\d+)\)", parameters).group(1))
        output = re.search(r"\.Q\((.*?)\)\s*(?:,|$)", body, re.S).group(1)
        clock = pin(body, "CLK") or pin(body, "EN")
        if output.strip().startswith(("{", "_")):
            sys.exit(f"register_map: {path}: register output '{output.strip()}' carries no name")
        name, select = split_select(output)
        if select:
            low = int(select.group(2) or select.group(1))
            bits = [f"{name}[{low + index}]" for index in range(width)]
        elif wires.get(name) is None:
            bits = [name]
        else:
            bits = [f"{name}[{wires[name] + index}]" for index in range(width)]
        registers[name + (select.group(0) if select else "")] = {"width": width, "clock": clock, "bits": bits}
    return registers


# Register bits of a mapped netlist, from its flip-flop instance names
def netlist_bits(path):
    bits = set()
    for cell, instance in INSTANCE.findall(open(path).read()):
        if FLOP_CELL.match(cell):
            bits.add(plain(instance).split("$", 1)[0])
    return bits


def listing(names):
    return ", ".join(names) if names else "none"


parser = argparse.ArgumentParser()
parser.add_argument("release")
parser.add_argument("derivative")
parser.add_argument("netlist")
parser.add_argument("--table", required=True)
parser.add_argument("--project")
parser.add_argument("--left-out")
args = parser.parse_args()

release = reference_registers(args.release)
derivative = reference_registers(args.derivative)
netlist = netlist_bits(args.netlist)

# Table of every register
release_only = sorted(set(release) - set(derivative))
derivative_only = sorted(set(derivative) - set(release))
changed = sorted(name for name in set(release) & set(derivative)
                 if (release[name]["width"], release[name]["clock"]) != (derivative[name]["width"], derivative[name]["clock"]))
absent = []
known = set()
names = sorted(set(release) | set(derivative))
name_width = max(len(name) for name in names)
clock_width = max(len(entry["clock"]) for entry in list(release.values()) + list(derivative.values()))

with open(args.table, "w") as table:
    table.write(f"{'register':{name_width}s} {'width':>5s} {'clock':{clock_width}s} release derivative netlist\n")
    for name in names:
        entry = derivative.get(name) or release[name]
        present = sum(bit in netlist for bit in entry["bits"])
        if name in derivative:
            absent += [bit for bit in entry["bits"] if bit not in netlist]
            known.update(entry["bits"])
        table.write(f"{name:{name_width}s} {entry['width']:5d} {entry['clock']:{clock_width}s} "
                    f"{'yes' if name in release else 'no':7s} {'yes' if name in derivative else 'no':10s} "
                    f"{present}/{entry['width']}\n")

# Summary for the report
mapped = [name for name in release if name in derivative and name not in changed]
mapped_bits = sum(release[name]["width"] for name in mapped)
derivative_bits = sum(entry["width"] for entry in derivative.values())
print(f"Registers mapped by name      {len(mapped)} of {len(release)} in the release, "
      f"{len(derivative)} in the derivative ({mapped_bits} bits)")
print(f"Release only                  {listing(release_only)}")
print(f"Derivative only               {listing(derivative_only)}")
print(f"Width or clock changed        {listing(changed)}")
print(f"Netlist bits by name          {derivative_bits - len(absent)} of {derivative_bits} in the derivative")
print(f"Not in the netlist            {listing(absent)}")
print(f"Netlist only                  {listing(sorted(netlist - known))}")

# Registers of the project's RTL that the derivative lacks
if args.project:
    project = reference_registers(args.project)
    left_out = sorted(set(project) - set(derivative))
    print(f"Project only                  {listing(left_out)}")
    if args.left_out:
        with open(args.left_out, "w") as table:
            for name in left_out:
                table.write(f"{name} {project[name]['width']}\n")

#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Turns output ports of a netlist's top into wires
# ============================================================================

# Usage: drop_ports.py PORT.. < netlist.v > netlist_without.v
# The top module is the last one in the file. Each named output leaves the
# port list and is declared as a wire, so that what drove it stays in place.

import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()
top = text.rfind("\nmodule ") + 1
head_end = text.index(";", top)

header = text[top:head_end]
name, _, port_list = header.partition("(")
kept = [p.strip() for p in port_list.rstrip(") \n").split(",") if p.strip() not in ports]
missing = ports - {p.strip() for p in port_list.rstrip(") \n").split(",")}
if missing:
    sys.exit(f"drop_ports: no port {', '.join(sorted(missing))} on the top module")

body = text[head_end:]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"drop_ports: {port} is not an output")

sys.stdout.write(text[:top] + name + "(" + ", ".join(kept) + ")" + body)

#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# Threshold flavour shares of a netlist's cells
# ============================================================================

import re
import sys
from collections import Counter

LIMIT_SLVT = 0.25

text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", text, re.M)
flavours = Counter(vt for cell, vt in cells if not cell.startswith(("TAPCELL", "FILLER", "DECAP")))
total = sum(flavours.values())

print(f"cells {total}")
for vt in ("R", "L", "SL"):
    print(f"{vt:<3} {flavours[vt]:>7} {100.0 * flavours[vt] / max(total, 1):6.2f} %")

if total == 0:
    print("FAIL: no kit cells in the netlist")
    sys.exit(1)

share = flavours["SL"] / total
if share > LIMIT_SLVT:
    print(f"FAIL: SLVT share {100 * share:.2f} % is over the limit of {100 * LIMIT_SLVT:.0f} %")
    sys.exit(1)

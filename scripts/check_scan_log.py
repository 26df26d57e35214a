#!/usr/bin/env python3
# ============================================================================
# check_scan_log.py
# Holds scan shift results to the chains in the database
# ============================================================================

import re
import sys

simulation_log, floorplan_report = sys.argv[1:3]

expected = {}
for line in open(floorplan_report):
    found = re.search(r"chain (\d+): .* through (\d+) flops", line)
    if found:
        expected[int(found.group(1))] = int(found.group(2))

measured = {}
broken = []
for line in open(simulation_log):
    found = re.match(r"CHAIN (\d+) LENGTH (\d+) INVERTED (\d+)", line)
    if found:
        measured[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    found = re.match(r"CHAIN (\d+) BROKEN", line)
    if found:
        broken.append(int(found.group(1)))

failed = not expected
for chain in sorted(set(expected) | set(measured) | set(broken)):
    if chain in broken or chain not in measured:
        print(f"FAIL  chain {chain}: no shift seen from scan_in[{chain}] to scan_out[{chain}]")
        failed = True
        continue
    length, inverted = measured[chain]
    # Every SDFH stage drives its successor from QN, so an odd chain inverts.
    ok = length == expected.get(chain) and inverted == length % 2
    print(f"{'pass' if ok else 'FAIL'}  chain {chain}: {length} cycles, "
          f"{'inverted' if inverted else 'true'}, {expected.get(chain)} flops in the database")
    failed |= not ok

print("CHECK FAIL" if failed else "CHECK PASS")
sys.exit(1 if failed else 0)

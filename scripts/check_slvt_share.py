#!/usr/bin/env python3
import re
import sys

LIMIT = 0.28

# Taps, fill and decap carry no logic and are not counted.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} NETLIST LEVEL")
netlist, level = sys.argv[1:]

try:
    with open(netlist) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"FAIL {level}: {error}")

flavours = {}
for cell, flavour in re.findall(r"^\s*(\w+_ASAP7_75t_(SL|SRAM|L|R))\s", text, re.M):
    if not cell.startswith(PHYSICAL):
        flavours[flavour] = flavours.get(flavour, 0) + 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"FAIL {level}: no ASAP7 cells in {netlist}")

share = flavours.get("SL", 0) / total
counts = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"{verdict} {level}: SLVT {share:.1%} of {total} cells ({counts}), limit {LIMIT:.0%}")
sys.exit(0 if verdict == "PASS" else 1)

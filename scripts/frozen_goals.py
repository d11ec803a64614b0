import sys
import tomllib

if len(sys.argv) != 4:
    sys.exit("usage: frozen_goals.py CONFIG CHANGE_CELLS CHANGE_NETS")
config, cells, nets = sys.argv[1:]

counts = {"cells_added": 0, "cells_removed": 0, "cells_moved": 0, "cells_resized": 0}
for line in open(cells):
    words = line.split()
    if not words:
        continue
    if words[0] == "cell" and len(words) == 3 and f"cells_{words[1]}" in counts:
        counts[f"cells_{words[1]}"] += 1
    elif words[0] not in ("net", "release"):
        sys.exit(f"FROZEN GOALS FAIL: unparsed line in {cells}: {line.rstrip()}")
counts["nets_rerouted"] = len([line for line in open(nets) if line.strip()])

goals = tomllib.load(open(config, "rb")).get("goal", [])
failed = False
for figure, count in counts.items():
    found = [goal for goal in goals if goal.get("figure") == figure]
    if len(found) != 1:
        print(f"{figure}: {len(found)} goals in {config}, one expected")
        failed = True
        continue
    low = found[0].get("min", 0)
    high = found[0].get("max")
    if high is None or not low <= count <= high or low != high:
        print(f"{figure}: the change record gives {count}, the goal is {low} to {high}")
        failed = True
    else:
        print(f"{figure}: {count}")
print(f"FROZEN GOALS {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells")
parser.add_argument("nets")
parser.add_argument("--check", help="compare with this committed file instead of printing")
arguments = parser.parse_args()

counts = {}
for line in open(arguments.cells):
    words = line.split()
    if not words:
        continue
    if len(words) == 3 and words[0] in ("cell", "net"):
        key = f"{words[0]} {words[1]}"
        counts[key] = counts.get(key, 0) + 1
    elif words[0] != "release":
        sys.exit(f"frozen config: unparsed line in {arguments.cells}: {line.rstrip()}")
routed = [line.strip() for line in open(arguments.nets) if line.strip()]
added = counts.get("cell added", 0)
reconnected = counts.get("net reconnected", 0)
if not added or not reconnected or len(routed) != reconnected + counts.get("net new", 0):
    sys.exit("frozen config: the patch record is empty or disagrees with the routed nets")

# The frozen check counts no fill cell, and no cell without a signal pin,
# such as the spare ties. An exception for the removed fill would match no
# change and fail. Its rerouted nets are the new nets as well as the
# reconnected ones, so the goal is every routed patch net.
text = f"""# Written by scripts/frozen_config.py from the ECO's patch record. Do not edit.
[frozen]
start = "build/ising_core/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# PATCH FIGURES
# {added} cells added with {counts.get("cell spare", 0)} spare ties and {counts.get("cell fill", 0)} fill cells beside them,
# {counts.get("cell removed", 0)} fill cells removed, {counts.get("net new", 0)} nets added and {reconnected} reconnected.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = {added}

[[goal]]
figure = "nets_rerouted"
min = {len(routed)}
max = {len(routed)}
"""

if arguments.check:
    if open(arguments.check).read() != text:
        sys.exit(f"FROZEN CONFIG FAIL: {arguments.check} differs from the patch record; rerun scripts/frozen_config.py")
    print(f"FROZEN CONFIG PASS: {added} cells added, {len(routed)} nets routed")
else:
    sys.stdout.write(text)

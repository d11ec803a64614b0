import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")

# Every setup value of scan_in[2] drops by 20 ps, so the view promises the
# top 20 ps that the tile does not have.
pin = None
timing_type = None
edited = 0
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.search(r"timing_type : (\w+);", line)
    if match:
        timing_type = match.group(1)
    in_setup = pin == "scan_in[2]" and timing_type == "setup_rising"
    if in_setup and ("values(" in line or line.strip().startswith('"')):
        lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) - 20:.5f}", line)
        edited += 1

if not edited:
    sys.exit(f"{source}: no setup table of scan_in[2]")
open(target, "w").write("\n".join(lines))

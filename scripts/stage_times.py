import os
import re
import sys
import time

# Each stage's log ends with the elapsed time that time(1) or Yosys wrote.
# The log's modification time gives the stage's end, and the elapsed time
# its start, so the table also gives the wall time from the first start to
# the last end.
ELAPSED = re.compile(r"^Elapsed ([0-9.]+) s")
YOSYS = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):([0-9.]+)\[h:\]min:sec")


def elapsed(path):
    seconds = None
    with open(path, errors="replace") as log:
        for line in log:
            match = ELAPSED.match(line)
            if match:
                seconds = float(match.group(1))
                continue
            match = YOSYS.match(line)
            if match:
                hours, minutes, rest = match.groups()
                seconds = int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)
    return seconds


def main(build):
    folders = [
        ("spin_tile", os.path.join(build, "spin_tile", "synth", "logs")),
        ("spin_tile", os.path.join(build, "spin_tile", "logs")),
        ("ising_core", os.path.join(build, "ising_core", "synth", "logs")),
        ("ising_core", os.path.join(build, "ising_core", "logs")),
        ("ising_core_eco3", os.path.join(build, "ising_core_eco3", "synth", "logs")),
        ("ising_core_eco3", os.path.join(build, "ising_core_eco3", "logs")),
        ("sign-off", os.path.join(build, "logs")),
    ]
    rows = []
    missing = []
    for level, folder in folders:
        if not os.path.isdir(folder):
            missing.append(folder)
            continue
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if not name.endswith(".log") or not os.path.isfile(path):
                continue
            seconds = elapsed(path)
            if seconds is None:
                missing.append(path)
                continue
            end = os.path.getmtime(path)
            rows.append((end - seconds, end, level, name[:-4], seconds))
    if not rows:
        print("no stage log with an elapsed time under " + build)
        return 1
    rows.sort()
    first = rows[0][0]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - level")
    print("     - stage")
    print("     - start (min)")
    print("     - elapsed (min)")
    for start, _, level, stage, seconds in rows:
        print("   * - " + level)
        print("     - " + stage)
        print("     - %.1f" % ((start - first) / 60))
        print("     - %.1f" % (seconds / 60))
    wall = max(row[1] for row in rows) - first
    print()
    print("Wall time from the first start to the last end: %.1f min, ending %s UTC." % (
        wall / 60, time.strftime("%Y-%m-%d %H:%M", time.gmtime(max(row[1] for row in rows)))))
    for path in missing:
        print("no elapsed time read: " + path)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build"))

#!/usr/bin/env python3
import math
import sys

LIMIT_PS = 0.5


def read_table(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            check, name, value = words
            if check not in ("setup", "hold"):
                sys.exit(f"{path}:{number}: unknown check {check}")
            table[(check, name)] = value
    for check in ("setup", "hold"):
        for figure in ("worst", "total"):
            if (check, figure) not in table:
                sys.exit(f"{path}: no {check} {figure} slack")
    if len(table) <= 4:
        sys.exit(f"{path}: no port slack")
    return table


def number(value):
    try:
        result = float(value)
    except ValueError:
        return None
    return result if math.isfinite(result) else None


def main():
    label, project_path, written_path = sys.argv[1:4]
    project = read_table(project_path)
    written = read_table(written_path)
    failures = []
    for key in sorted(set(project) | set(written)):
        if key not in project or key not in written:
            failures.append(f"{key[0]} {key[1]}: only in one table")
            continue
        left, right = number(project[key]), number(written[key])
        if left is None or right is None:
            if project[key] != written[key]:
                failures.append(f"{key[0]} {key[1]}: {project[key]} against {written[key]}")
        elif abs(left - right) > LIMIT_PS:
            failures.append(f"{key[0]} {key[1]}: {left:.3f} against {right:.3f} ps")

    ports = [key for key in project if key[1] not in ("worst", "total") and key in written]
    differences = [abs(number(project[key]) - number(written[key])) for key in ports
                   if number(project[key]) is not None and number(written[key]) is not None]
    print(f"{label}: setup WNS {project[('setup', 'worst')]} / {written[('setup', 'worst')]},"
          f" TNS {project[('setup', 'total')]} / {written[('setup', 'total')]},"
          f" hold WNS {project[('hold', 'worst')]} / {written[('hold', 'worst')]},"
          f" TNS {project[('hold', 'total')]} / {written[('hold', 'total')]} ps (project / written);"
          f" {len(ports) // 2} ports, largest port difference {max(differences, default=0.0):.3f} ps")
    for failure in failures:
        print(f"{label}: FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()

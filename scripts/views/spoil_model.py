#!/usr/bin/env python3
"""Copy of a timing model with one table shifted, for showing that the model check fails on it"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="for example setup_rising")
    parser.add_argument("--table", required=True, help="for example rise_constraint")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value of the table")
    arguments = parser.parse_args()

    with open(arguments.model) as handle:
        lines = handle.read().splitlines(keepends=True)

    # Find the table by walking the groups
    stack = []
    timing_type = None
    changed = []
    for number, line in enumerate(lines):
        opened = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip('"')))
            if opened.group(1) == "timing":
                timing_type = None
        setting = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
        if setting:
            timing_type = setting.group(1)
        values = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
        inside = [kind for kind, name in stack]
        if (values and ("pin", arguments.pin) in stack and timing_type == arguments.timing_type
                and inside and inside[-1] == arguments.table):
            old = [float(value) for value in values.group(2).split(",")]
            new = [value + arguments.shift for value in old]
            lines[number] = values.group(1) + ",".join(f"{value:.5f}" for value in new) + values.group(3)
            changed.append((old, new))
        if re.match(r'\s*\}', line) and stack:
            stack.pop()

    if len(changed) != 1:
        print(f"SPOIL FAIL: {len(changed)} {arguments.timing_type} {arguments.table} tables of {arguments.pin}"
              f" in {arguments.model}, not one")
        return 1
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    old, new = changed[0]
    print(f"Shifted the {arguments.timing_type} {arguments.table} of {arguments.pin} by {arguments.shift:+g} ps"
          f" ({old[0]:.2f} to {new[0]:.2f} ps) in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

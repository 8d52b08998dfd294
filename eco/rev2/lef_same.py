#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_same.py    Two abstract LEFs compared statement by statement
# -----------------------------------------------------------------------------

"""Fails unless two LEF files hold the same statements. The PIN blocks may
come in another order, since the layout tool writes them in the order of its
database, which a database read from DEF has with the supply pins first."""

import re
import sys


def blocks(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return pins, rest


def main():
    base_pins, base_rest = blocks(sys.argv[1])
    other_pins, other_rest = blocks(sys.argv[2])
    problems = []
    if base_rest != other_rest:
        problems.append("the statements outside the PIN blocks differ")
    for name in sorted(set(base_pins) | set(other_pins)):
        if base_pins.get(name) != other_pins.get(name):
            problems.append(f"PIN {name} differs")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    print(f"lef_same: {len(base_pins)} and {len(other_pins)} pins, {len(problems)} differences")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

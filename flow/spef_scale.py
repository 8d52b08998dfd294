#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_scale.py    Corner copy of a SPEF with scaled capacitance
# -----------------------------------------------------------------------------
"""Write a copy of a SPEF file whose capacitances are multiplied by a factor.

The kit's extraction rules hold one nominal RC model. Sign-off times the slow
corner with 1.12 times and the fast corner with 0.88 times that capacitance,
and the layout steps that balance clocks use the same copies.
"""

import argparse
import sys


def scale_spef(source, target, factor):
    section = None
    scaled = 0
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        target.write(line)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    arguments = parser.parse_args()
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        scaled = scale_spef(source, target, arguments.factor)
    if scaled == 0:
        sys.exit(f"spef_scale: no capacitance found in {arguments.source}")
    print(f"spef_scale: {scaled} capacitances times {arguments.factor} in {arguments.target}")


if __name__ == "__main__":
    main()

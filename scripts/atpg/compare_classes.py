#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_classes.py    Fault classes against the expected list
# -----------------------------------------------------------------------------

import sys


def read(path):
    classes = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split('|')[0].split()
        if len(words) < 3:
            sys.exit(f"compare_classes: {path}:{number}: unparsed line: {line.strip()}")
        classes[(words[0], words[1])] = words[2]
    if not classes:
        sys.exit(f"compare_classes: {path} holds no fault")
    return classes


expected, found = read(sys.argv[1]), read(sys.argv[2])
wrong = [f"{site} {polarity}: expected {expected.get((site, polarity), 'none')}, "
         f"found {found.get((site, polarity), 'none')}"
         for site, polarity in sorted(set(expected) | set(found))
         if expected.get((site, polarity)) != found.get((site, polarity))]
for line in wrong:
    print(f"compare_classes: {line}")
if wrong:
    sys.exit(f"compare_classes: {len(wrong)} of {len(expected)} faults differ")
print(f"compare_classes: all {len(expected)} faults in their expected class")

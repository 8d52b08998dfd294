#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fault_table.py    Fault kinds by macro from the fault testbench log
# ---------------------------------------------------------------------------

import collections
import re
import sys

MACROS = ["u_inbuf0", "u_inbuf1", "u_est0", "u_est1", "u_rot0a", "u_rot0b", "u_rot1a", "u_rot1b", "u_fba", "u_fbb"]
MARKS = {"detected": "D", "undetectable": "u", "MISS": "M"}


def kind_of(description):
    words = description.split()
    if words[0] in ("ADDRESS_PIN", "DIN_PIN", "DOUT_PIN", "MEN_PIN", "WEN_PIN", "REN_PIN"):
        return f"{words[0]} {words[-1]}"
    if words[0].startswith(("COLUMN", "WORD")):
        return f"{words[0]} {words[1]}" + (f" ={words[-1]}" if "IDEMPOTENT" in words[0] else "")
    return words[0]


def main():
    cells = collections.defaultdict(list)
    order = []
    pattern = re.compile(r"^CASE (\S+)\s+(.*?)\s+STATUS [0-9a-f]{8} DIAG [0-9a-f]{8}\s+(.*)$")
    lines = []
    for name in sys.argv[1:]:
        lines += open(name, errors="replace").read().splitlines()
    cases = 0
    for line in lines:
        if not line.startswith("CASE "):
            continue
        match = pattern.match(line)
        if not match:
            print(f"unparsed line: {line}")
            return 1
        macro, description, verdict = match.groups()
        kind = kind_of(description)
        if kind not in order:
            order.append(kind)
        cells[(kind, macro)].append(MARKS[verdict.split()[0]])
        cases += 1
    if cases == 0:
        print("no cases in the log")
        return 1

    print("D detected with the expected diagnosis, u undetectable and passing, M miss")
    print(f"{'Fault':<28}" + "".join(f"{macro[2:]:>8}" for macro in MACROS))
    for kind in order:
        row = "".join(f"{''.join(cells[(kind, macro)]) or '-':>8}" for macro in MACROS)
        print(f"{kind:<28}{row}")
    print(f"{cases} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())

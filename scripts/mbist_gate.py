#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mbist_gate.py    Bench files and verdicts of the gate-level memory test
# -----------------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pattern_sim import Netlist, bit_reference, inject, read_models   # noqa: E402

MACROS = ('u_inbuf0', 'u_inbuf1', 'u_est0', 'u_est1', 'u_rot0a', 'u_rot0b', 'u_rot1a', 'u_rot1b',
          'u_fba', 'u_fbb')
BUSY_FLOP = re.compile(r'^u_mbist\.busy(\$|$)')
BLOCKED = ('UI', 'UM')

RESULT = re.compile(r'^result\s+status 0x(?P<status>[0-9a-fA-FxXzZ]{8})\s+busy (?P<busy>\S+)\s+done (?P<done>\S+)'
                    r'\s+rejected (?P<rejected>\S+)\s+fail (?P<fail>\S+)\s+fail_macro 0x(?P<fail_macro>\S+)'
                    r'\s+diag 0x(?P<diag>\S+)\s+valid (?P<valid>\S+)\s+macro (?P<macro>\S+)'
                    r'\s+address (?P<address>\S+)\s+bit (?P<bit>\S+)\s+element (?P<element>\S+)'
                    r'\s+busy_cycles (?P<busy_cycles>\d+)\s*$')


def fail(message):
    sys.exit(f"mbist_gate: {message}")


# -----------------------------------------------------------------------------
# Bench files
# -----------------------------------------------------------------------------

def access(arguments):
    netlist = Netlist(arguments.netlist)
    flops = [instance for instance in netlist.instances if BUSY_FLOP.match(instance.name)]
    if len(flops) != 1:
        fail(f"{arguments.netlist}: {len(flops)} flops named u_mbist.busy, expected one")
    flop = flops[0]
    if 'Q' not in flop.pins or len(flop.pins['Q'].bits) != 1:
        fail(f"{flop.name} has no single Q pin")
    net = flop.pins['Q'].bits[0]
    if net.startswith("1'b"):
        fail(f"{flop.name}/Q is tied")
    lines = [
        '// Written by scripts/mbist_gate.py',
        f'// {flop.cell} {flop.name}, netlist MD5 {netlist.md5}',
        'module mbist_access;',
        '',
        f'  wire busy = mbist_gate_tb.dut.{bit_reference(net)};',
    ]

    # The cell is forced in the kit model's array, so writes leave it and
    # every read returns the stuck value
    if arguments.array_fault:
        macro, address, bit, value = arguments.array_fault
        if not (0 <= macro < len(MACROS) and 0 <= address < 256 and 0 <= bit < 48 and value in (0, 1)):
            fail(f"array fault {arguments.array_fault} out of range")
        instance = f"{MACROS[macro]}.u_macro"
        if instance not in netlist.by_name:
            fail(f"{arguments.netlist}: no instance {instance}")
        cell = f"mbist_gate_tb.dut.\\{instance} .i_SRAM_1P_behavioral_bm_bist.memory[{address}][{bit}]"
        lines += [
            '',
            '  initial begin',
            f"    force {cell} = 1'b{value};",
            f'    $display("array fault  {instance}  address {address}  bit {bit}  held at {value}");',
            '  end',
        ]

    # Silicon powers up with unknown but definite words, where the kit's
    # model starts unknown. A fault that keeps a bit from being written then
    # reads a fixed value on silicon, and X in the model.
    if arguments.fill is not None:
        lines += ['', '  int seed;', '', '  initial begin', f'    seed = {arguments.fill};']
        for macro in MACROS:
            array = f"mbist_gate_tb.dut.\\{macro}.u_macro .i_SRAM_1P_behavioral_bm_bist.memory"
            lines += ['    for (int address = 0; address < 256; address++) begin',
                      f'      {array}[address] = {{$random(seed), $random(seed)}};',
                      '    end']
        lines += [f'    $display("arrays filled  seed {arguments.fill}");', '  end']
    lines += ['', 'endmodule', '']
    Path(arguments.out).write_text('\n'.join(lines))
    print(f"access: busy read at {flop.name}/Q, net {net}"
          + (f", array fault {arguments.array_fault}" if arguments.array_fault else '')
          + (f", arrays filled with seed {arguments.fill}" if arguments.fill is not None else ''))


# -----------------------------------------------------------------------------
# Netlist copies
# -----------------------------------------------------------------------------

def tie_pin(arguments):
    instance = f"{MACROS[arguments.macro]}.u_macro"
    netlist = Netlist(arguments.netlist)
    if instance not in netlist.by_name:
        fail(f"{arguments.netlist}: no instance {instance}")
    text, how = inject(netlist, read_models(arguments.models), instance, arguments.pin, arguments.value)
    Path(arguments.out).write_text(text)
    print(f"{instance}/{arguments.pin} stuck-at-{arguments.value} ({how}), copy of netlist MD5 {netlist.md5}")


def read_blocked(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        words = line.split('|')[0].split()
        if not words or words[0].startswith('#'):
            continue
        if len(words) < 3 or words[1] not in ('sa0', 'sa1'):
            fail(f"{path}:{number}: fault line not read: {line.strip()}")
        if words[2] in BLOCKED:
            note = line.split('|', 1)[1].strip() if '|' in line else ''
            faults.append({'site': words[0], 'stuck': words[1][2], 'class': words[2], 'note': note})
    return faults


def summary_md5(path):
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == 'netlist_md5':
            return words[1]
    fail(f"{path}: no netlist_md5 line")


def sample(arguments):
    netlist = Netlist(arguments.netlist)
    listed = summary_md5(arguments.summary)
    if listed != netlist.md5:
        fail(f"{arguments.faults} was made from netlist MD5 {listed}, the netlist is {netlist.md5}")
    outputs = read_models(arguments.models)
    faults = read_blocked(arguments.faults)
    if len(faults) < arguments.count:
        fail(f"{arguments.faults}: {len(faults)} faults of classes {' '.join(BLOCKED)}, "
             f"{arguments.count} asked for")
    counts = {kind: sum(fault['class'] == kind for fault in faults) for kind in BLOCKED}
    chosen = random.Random(arguments.seed).sample(faults, arguments.count)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = []
    for position, fault in enumerate(chosen):
        instance_name, _, pin_name = fault['site'].rpartition('/')
        text, how = inject(netlist, outputs, instance_name, pin_name, fault['stuck'])
        name = f"fault_{position:02d}"
        folder = out / name
        folder.mkdir(exist_ok=True)
        (folder / 'netlist.v').write_text(text)
        (folder / 'fault.txt').write_text(f"{fault['site']} sa{fault['stuck']} {fault['class']} | "
                                          f"{how} | {fault['note']}\n")
        names.append(name)
    (out / 'faults.txt').write_text(' '.join(names) + '\n')
    (out / 'drawn.txt').write_text(
        f"netlist      {arguments.netlist}\n"
        f"netlist_md5  {netlist.md5}\n"
        f"faults       {arguments.faults}\n"
        f"population   {len(faults)} collapsed faults ({', '.join(f'{k} {v}' for k, v in counts.items())})\n"
        f"seed         {arguments.seed}\n"
        f"drawn        {arguments.count}\n")
    print(f"sample: {arguments.count} of {len(faults)} faults of classes {' '.join(BLOCKED)}, seed {arguments.seed}")


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

def read_result(path):
    if not Path(path).exists():
        return None, f"no log {path}"
    lines = Path(path).read_text(errors='replace').splitlines()
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            return match.groupdict(), None
    errors = [line.strip() for line in lines if line.startswith('error')]
    return None, errors[0] if errors else (lines[-1].strip() if lines else 'empty log')


# A bad netlist must fail the check with the fault named at its macro, so
# FAIL_MACRO must hold exactly that bit and DIAG that macro, and DIAG any
# address, bit and element asked for
def caught(arguments):
    result, reason = read_result(arguments.log)
    if result is None:
        fail(f"no result line in {arguments.log}: {reason}")
    expected_macro = 1 << arguments.macro
    checks = [('FAIL', result['fail'], '1'),
              ('FAIL_MACRO', result['fail_macro'], f"{expected_macro:03x}"),
              ('DIAG.VALID', result['valid'], '1'),
              ('DIAG.MACRO', result['macro'], str(arguments.macro)),
              ('DONE', result['done'], '1')]
    for name in ('address', 'bit', 'element'):
        wanted = getattr(arguments, name)
        if wanted is not None:
            checks.append((f"DIAG.{name.upper()}", result[name], str(wanted)))
    wrong = [f"{name} {seen}, expected {wanted}" for name, seen, wanted in checks if seen.lower() != wanted]
    found = (f"FAIL_MACRO 0x{result['fail_macro']}, DIAG macro {result['macro']} ({MACROS[arguments.macro]} "
             f"is {arguments.macro}) address {result['address']} bit {result['bit']} element {result['element']}")
    if wrong:
        fail(f"{arguments.log}: {'; '.join(wrong)} ({found})")
    print(f"failed as it must: {found}")


def table(arguments):
    folder = Path(arguments.dir)
    names = (folder / 'faults.txt').read_text().split()
    rows = []
    broken = []
    for name in names:
        site, _, rest = (folder / name / 'fault.txt').read_text().strip().partition(' | ')
        how, _, note = rest.partition(' | ')
        log = folder / name / 'sim.log'
        result, reason = read_result(log)
        seconds = (folder / name / 'seconds').read_text().strip() if (folder / name / 'seconds').exists() else '-'
        if result is None:
            verdict, fail_macro, diag, outcome = 'no', '-', '-', f"no result: {reason}"
            # A bench that stopped on its own check has judged the run; one
            # that never reached a verdict did not run
            if not log.exists() or 'BENCH FAIL' not in log.read_text(errors='replace'):
                broken.append(name)
        else:
            verdict = 'yes' if result['fail'] == '1' else 'no'
            fail_macro = f"0x{result['fail_macro']}"
            diag = (f"{result['macro']}/{result['address']}/{result['bit']}/{result['element']}"
                    if result['valid'] == '1' else '-')
            outcome = 'FAIL set' if verdict == 'yes' else 'passed' if result['done'] == '1' else 'DONE low'
        words = site.split()
        named = re.search(r'\b(u_\w+)\.u_macro\b', words[0] + ' ' + note)
        owner = MACROS.index(named.group(1)) if named and named.group(1) in MACROS else None
        if owner is None or verdict != 'yes':
            placed = '-'
        else:
            placed = 'yes' if result['macro'] == str(owner) and result['fail_macro'] == f"{1 << owner:03x}" else 'no'
        rows.append((name, words[0], words[1], words[2], verdict, fail_macro, diag, placed, outcome, seconds,
                     how, note))

    lines = ['Memory-blocked faults in the gate-level memory test', '']
    lines += (folder / 'drawn.txt').read_text().splitlines()
    if arguments.fill is not None:
        lines.append(f"arrays       seeded words at time 0, seed {arguments.fill}")
    if (folder / 'time.txt').exists():
        lines.append(f"time         {(folder / 'time.txt').read_text().strip()}")
    lines += ['',
              'A fault is detected when the memory test ends with FAIL set. DIAG is the first',
              'failing read as macro/address/bit/element. "its macro" tells, where the site or',
              'its class note names a macro, whether FAIL_MACRO and DIAG name that macro alone.', '']
    header = ('case', 'site', 'fault', 'class', 'detected', 'FAIL_MACRO', 'DIAG', 'its macro', 'outcome',
              'seconds')
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        lines.append('  '.join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += ['', 'Injection and class note']
    lines += [f"  {row[0]}  {row[10]}, {row[11]}" for row in rows]

    lines.append('')
    for kind in sorted({row[3] for row in rows}):
        members = [row for row in rows if row[3] == kind]
        lines.append(f"{kind:<12} {sum(row[4] == 'yes' for row in members)} of {len(members)} detected")
    lines.append(f"{'detected':<12} {sum(row[4] == 'yes' for row in rows)} of {len(rows)}")
    misplaced = [row[0] for row in rows if row[7] == 'no']
    if misplaced:
        lines.append(f"{'other macro':<12} {' '.join(misplaced)}")
    lines += ['',
              'The sample adds nothing to either coverage figure. These faults keep their',
              'classes UI and UM in the scan fault list and in both coverage counts.']
    problem = ''
    if broken:
        problem = f"runs without a verdict: {' '.join(broken)}"
    elif len(rows) != arguments.count:
        problem = f"{len(rows)} cases in {folder}, {arguments.count} drawn"
    lines += ['', f"FAIL: {problem}" if problem else 'every run reached a verdict']
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if problem:
        sys.exit(1)


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Gate-level memory test files and verdicts')
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('access', help="bench module that reads the busy flop and holds a cell")
    command.add_argument('--netlist', required=True)
    command.add_argument('--array-fault', type=int, nargs=4, metavar=('MACRO', 'ADDRESS', 'BIT', 'VALUE'))
    command.add_argument('--fill', type=int, metavar='SEED', help="fill every array with seeded words at time 0")
    command.add_argument('--out', required=True)
    command.set_defaults(run=access)

    command = commands.add_parser('tie', help="netlist copy with one macro input pin tied")
    command.add_argument('--netlist', required=True)
    command.add_argument('--models', nargs='+', required=True)
    command.add_argument('--macro', type=int, choices=range(len(MACROS)), required=True)
    command.add_argument('--pin', required=True)
    command.add_argument('--value', choices=('0', '1'), required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=tie_pin)

    command = commands.add_parser('sample', help="netlist copies with one memory-blocked fault each")
    command.add_argument('--netlist', required=True)
    command.add_argument('--faults', required=True)
    command.add_argument('--summary', required=True, help="summary of the run that classed the faults")
    command.add_argument('--models', nargs='+', required=True)
    command.add_argument('--count', type=int, default=40)
    command.add_argument('--seed', type=int, default=23)
    command.add_argument('--out', required=True)
    command.set_defaults(run=sample)

    command = commands.add_parser('caught', help="check a failing log for the macro named")
    command.add_argument('--log', required=True)
    command.add_argument('--macro', type=int, required=True)
    command.add_argument('--address', type=int)
    command.add_argument('--bit', type=int)
    command.add_argument('--element', type=int)
    command.set_defaults(run=caught)

    command = commands.add_parser('table', help="table of the sampled faults")
    command.add_argument('--dir', required=True)
    command.add_argument('--count', type=int, default=40)
    command.add_argument('--fill', type=int, metavar='SEED', help="seed of the array fill, for the header")
    command.add_argument('--report', required=True)
    command.set_defaults(run=table)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == '__main__':
    main()

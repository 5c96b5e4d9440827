#!/usr/bin/env python3
"""Prove that a mutation of the RTL changes no output of a unit, or find a run in which it does.

The case's patch is applied to a copy of the RTL, and Yosys reads the unit from both copies, with
the model of the clock gate cell in proofs/models/. A unit that holds a memory macro can't be read,
since there is no model of one. A miter drives both designs from the same inputs, each input
registered on the rising clock edge, and raises its one output when any output of the unit
differs. Every register starts at zero,
so the reset is active in the first cycle; after it every input is free, the reset too. ABC then
merges the signals that it proves equal, searches for a difference by bounded model checking and
tries an unbounded proof by property-directed reachability.

The verdict line is EQUIVALENT, DIFFERS (with the cycle) or UNDECIDED; the exit status is 0 when
the verdict is the one that the case expects, else 1.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(command, log, timeout=None):
    """Run a command, keep its output in a log, and stop on a failure."""
    with open(log, 'w') as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                env=dict(os.environ, TMPDIR='/tmp')).returncode
    if status != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-8:]
        raise SystemExit('\n'.join([f'{command[0]} failed (exit {status}), see {log}'] + tail))


def unit_ports(rtlil, module):
    """The ports of a module of an RTLIL file, in port order, as (direction, width, name)."""
    ports = []
    inside = False
    for line in open(rtlil):
        if line.startswith('module '):
            inside = line.split()[1] == '\\' + module
        elif inside:
            match = re.match(r'\s*wire (?:width (\d+) )?(?:upto )?(?:signed )?(input|output) (\d+) \\(\S+)$',
                             line)
            if match:
                ports.append((int(match.group(3)), match.group(2), int(match.group(1) or 1),
                              match.group(4)))
    if not ports:
        raise SystemExit(f'no ports of {module} in {rtlil}')
    return [port[1:] for port in sorted(ports)]


def escaped(name):
    """A Verilog identifier for a port name that may hold dots or brackets."""
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else '\\' + name + ' '


def miter(ports, clock, when):
    """The miter module: both designs on registered copies of free inputs, and one trigger.

    when maps a port to a one-bit port that qualifies it. An output so named is compared only
    while its qualifier is 1: the gold design's output, or the registered input that both designs
    see in that cycle. An input so named is the same in both designs only while its qualifier, an
    input, is 1, and else free in each."""
    inputs = [(width, name) for direction, width, name in ports if direction == 'input' and name != clock]
    outputs = [(width, name) for direction, width, name in ports if direction == 'output']
    in_index = {name: index for index, (width, name) in enumerate(inputs)}
    out_index = {name: index for index, (width, name) in enumerate(outputs)}
    widths = {name: width for direction, width, name in ports}
    for name, qualifier in when.items():
        if name in in_index:
            allowed = qualifier in in_index
        else:
            allowed = name in out_index and (qualifier in in_index or qualifier in out_index)
        if not allowed:
            raise SystemExit(f'{name}@{qualifier}: an output takes an input or an output as its qualifier, '
                             'an input only an input')
        if widths[qualifier] != 1:
            raise SystemExit(f'{name}@{qualifier}: the qualifier must be one bit wide')
    # the free inputs: one for each input, and one more for the gate design's qualified inputs
    free = [(width, f'in_{index}') for index, (width, name) in enumerate(inputs)]
    free += [(width, f'other_{index}') for index, (width, name) in enumerate(inputs) if name in when]
    lines = ['module miter (']
    lines += [f'  input wire [{width - 1}:0] free_{register},' for width, register in free]
    lines += ['  output wire trigger', ');']
    lines += [f'  reg {clock} = 1\'b0;', f'  always @($global_clock) {clock} <= !{clock};']
    for width, register in free:
        lines += [f'  reg [{width - 1}:0] {register} = 0;',
                  f'  always @(posedge {clock}) {register} <= free_{register};']
    for side in ('gold', 'gate'):
        lines += [f'  wire [{width - 1}:0] {side}_{index};' for index, (width, name) in enumerate(outputs)]
        pins = [f'.{clock}({clock})']
        for index, (width, name) in enumerate(inputs):
            value = f'in_{index}'
            if side == 'gate' and name in when:
                value = f'(in_{in_index[when[name]]} ? in_{index} : other_{index})'
            pins.append(f'.{escaped(name)}({value})')
        pins += [f'.{escaped(name)}({side}_{index})' for index, (width, name) in enumerate(outputs)]
        lines.append(f'  {side} u_{side} (' + ', '.join(pins) + ');')
    terms = []
    for index, (width, name) in enumerate(outputs):
        term = f'(gold_{index} != gate_{index})'
        if name in when and when[name] in out_index:
            term = f'(gold_{out_index[when[name]]} & {term})'
        elif name in when:
            term = f'(in_{in_index[when[name]]} & {term})'
        terms.append(term)
    lines.append('  assign trigger = ' + ' | '.join(terms) + ';')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--case', required=True, help='name of the case in proofs/cases.txt')
    parser.add_argument('--out', required=True, help='working folder, emptied first')
    parser.add_argument('--seconds', type=int, default=1200, help='time limit of the unbounded proof')
    parser.add_argument('--frames', type=int, default=200, help='steps of the bounded search')
    parser.add_argument('--sources', default=ROOT,
                        help='folder that holds design.json and rtl/, such as the patched sources of stepping B')
    args = parser.parse_args()

    cases = {}
    for line in open(os.path.join(ROOT, 'proofs', 'cases.txt')):
        fields = line.split(None, 5)
        if fields and not fields[0].startswith('#'):
            cases[fields[0]] = fields
    if args.case not in cases:
        raise SystemExit(f'no case {args.case} in proofs/cases.txt')
    _, unit, clock, expect, options, text = cases[args.case]
    when = {}
    for option in options.split(','):
        if option != '-':
            name, _, qualifier = option.partition('@')
            when[name] = qualifier
    if expect not in ('equivalent', 'differs'):
        raise SystemExit(f'case {args.case}: expect must be equivalent or differs, not {expect}')

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    sources = os.path.abspath(args.sources)
    rtl = json.load(open(os.path.join(sources, 'design.json')))['files']
    models = [os.path.join(ROOT, 'proofs', 'models', 'sg13g2_slgcp_1.v')]

    # both copies of the RTL, one with the patch
    for side in ('gold', 'gate'):
        shutil.copytree(os.path.join(sources, 'rtl'), os.path.join(out, side, 'rtl'))
    patch = os.path.join(ROOT, 'proofs', args.case + '.patch')
    if os.path.exists(patch):
        run(['patch', '-s', '-p1', '-d', os.path.join(out, 'gate'), '-i', patch], os.path.join(out, 'patch.log'))

    # read each design flat
    for side in ('gold', 'gate'):
        files = ' '.join(models + [os.path.join(out, side, name) for name in rtl])
        script = (f'read_slang {files} --top {unit} --ignore-assertions; hierarchy -top {unit}; proc; flatten; '
                  'memory -nomap; memory_map; opt_clean; '
                  f'rename {unit} {side}; write_rtlil {out}/{side}.il')
        run(['yosys', '-q', '-p', script], os.path.join(out, f'read_{side}.log'))
    ports = unit_ports(f'{out}/gold.il', 'gold')
    if ports != unit_ports(f'{out}/gate.il', 'gate'):
        raise SystemExit('the two designs have different ports')
    if not any(name == clock for _, _, name in ports):
        raise SystemExit(f'{unit} has no port {clock}')
    with open(f'{out}/miter.v', 'w') as file:
        file.write(miter(ports, clock, when))

    # one clock as a signal of the global clock, every register from zero
    script = (f'read_rtlil {out}/gold.il; read_rtlil {out}/gate.il; read_verilog -formal {out}/miter.v; '
              'hierarchy -top miter; proc; flatten; setundef -init -zero; clk2fflogic; '
              'setundef -init -zero; setundef -undriven -anyseq; techmap; opt -fast; aigmap; opt_clean; '
              f'stat; write_aiger -zinit {out}/miter.aig')
    run(['yosys', '-p', script], os.path.join(out, 'miter.log'))

    # merge equal signals, search for a difference, then try the proof
    start = time.time()
    run(['yosys-abc', '-c', f'read_aiger {out}/miter.aig; strash; print_stats; &get; &scorr; &put; '
         f'print_stats; write_aiger {out}/merged.aig'], os.path.join(out, 'merge.log'))
    sizes = re.findall(r'lat =\s*(\d+)\s+and =', open(os.path.join(out, 'merge.log')).read())
    if len(sizes) != 2:
        raise SystemExit(f'no size of the merged miter in {out}/merge.log')
    registers_left = int(sizes[1])
    if registers_left == 0:
        # no register is left: the difference is a function of the inputs alone
        search = f'read_aiger {out}/merged.aig; dsat'
    else:
        search = (f'read_aiger {out}/merged.aig; bmc3 -F {args.frames} -T {max(60, args.seconds // 4)}; '
                  f'pdr -T {args.seconds}')
    log = os.path.join(out, 'search.log')
    try:
        run(['yosys-abc', '-c', search], log, timeout=args.seconds * 2 + 300)
        text_log = open(log).read()
    except subprocess.TimeoutExpired:
        text_log = ''
    if registers_left == 0 and re.search(r'^UNSATISFIABLE', text_log, re.M):
        text_log += '\nProperty proved by the merge\n'
    elif registers_left == 0:
        # find the cycle of the difference on the whole miter
        run(['yosys-abc', '-c', f'read_aiger {out}/miter.aig; bmc3 -F {args.frames} -T {args.seconds}'],
            log)
        text_log = open(log).read()
    seconds = time.time() - start
    found = re.search(r'was asserted in frame (\d+)', text_log)
    if found:
        verdict = f'DIFFERS in cycle {int(found.group(1)) // 2} of the clock'
    elif re.search(r'^Property proved', text_log, re.M):
        verdict = 'EQUIVALENT'
    else:
        verdict = 'UNDECIDED'
    passed = verdict.split()[0] == {'equivalent': 'EQUIVALENT', 'differs': 'DIFFERS'}[expect]
    line = (f'{args.case}: {unit}, expected {expect}: {verdict} after {seconds:.0f} s: '
            f'{"pass" if passed else "FAIL"}')
    with open(os.path.join(out, 'verdict.txt'), 'w') as file:
        file.write(line + '\n')
    print(line)
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import scan_sim

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan_sim.py')


def statement(text, instance):
    for name in ('\\' + instance + ' ', instance + ' '):
        match = re.search(r'\n\s*\w+\s+' + re.escape(name) + r'\s*\(', text)
        if match:
            return match.start(), text.index(');', match.end()) + 2
    raise KeyError(instance)


def pin_net(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', text[start:end])
    return match.group(1)


def connect(text, instance, pin, net):
    start, end = statement(text, instance)
    block = re.sub(r'(\.' + pin + r'\()[^()]*(\))', lambda match: match.group(1) + net + match.group(2),
                   text[start:end], count=1)
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('scan_args', nargs=argparse.REMAINDER)
    options = parser.parse_args()
    scan_args = [item for item in options.scan_args if item != '--']
    config = argparse.ArgumentParser(add_help=False)
    config.add_argument('--top')
    config.add_argument('--liberty', action='append')
    config.add_argument('--netlist', action='append', default=[])
    config.add_argument('--chains', type=int)
    known, _ = config.parse_known_args(scan_args)

    with open(options.netlist) as handle:
        good = handle.read()
    design = netlist.Design(netlist.read_verilog([options.netlist] + known.netlist), known.top,
                            netlist.read_liberty(known.liberty))
    chains, faults = scan_sim.trace(design, 'scan_in', 'scan_out', 'scan_en', known.chains)
    # flops of the edited netlist itself, not of its blocks
    pools = [[name for name in chain['flops'] if '/' not in name] for chain in chains]
    pools = [pool for pool in pools if len(pool) >= 24]
    if faults or len(pools) < 2:
        print('SCAN TEST FAIL: the good netlist does not trace, or has too few chains of its own: ' + '; '.join(faults))
        return 1
    first, second, last = pools[0], pools[1], pools[-1]

    # each case: a faulty copy and the message it must fail with
    cases = {}
    swapped = connect(good, first[10], 'SCD', pin_net(good, second[10], 'SCD'))
    cases['swapped_scan_inputs'] = (connect(swapped, second[10], 'SCD', pin_net(good, first[10], 'SCD')),
                                    [], 'ends at scan_out')
    cases['broken_chain'] = (connect(good, second[len(second) // 2], 'SCD', "1'b0"), [], 'broken after')
    unstitched = last[len(last) // 3]
    cases['flop_left_out'] = (connect(good, unstitched, 'SCD', pin_net(good, unstitched, 'D')), [], 'no chain')
    cases['missing_chain'] = (good, ['--chains', str(len(chains) + 1)], 'for %d chains' % (len(chains) + 1))
    for chain in chains:
        head = chain['flops'][0] if chain['flops'] else '/'
        drivers = design.drivers.get(design.find(f"scan_out[{chain['index']}]"), [])
        if '/' in head or len(drivers) != 1 or '/' in drivers[0][0] or drivers[0][0] == 'port':
            continue
        output = drivers[0][0]
        through = design.cell(output).pass_through()
        if through is None:
            continue
        bypassed = connect(good, output, through[0], pin_net(good, head, 'SCD'))
        cases['empty_chain'] = (connect(bypassed, head, 'SCD', "1'b0"), [], 'length 0')
        break
    cases['flop_held_in_reset'] = (connect(good, last[min(100, len(last) // 2)], 'RESET_B', "1'b0"), [],
                                   'bits differ at scan_out')

    failures = 0
    for name, (text, extra, expected) in cases.items():
        work = os.path.join(options.work, name)
        os.makedirs(work, exist_ok=True)
        path = os.path.join(work, 'netlist.v')
        with open(path, 'w') as handle:
            handle.write(text)
        arguments = [item for item in scan_args]
        if extra:
            position = arguments.index('--chains')
            arguments[position:position + 2] = extra
        run = subprocess.run([sys.executable, SCRIPT, *arguments, '--netlist', path, '--work', work],
                             capture_output=True, text=True)
        with open(os.path.join(work, 'scan_sim.log'), 'w') as handle:
            handle.write(run.stdout + run.stderr)
        errors = [line for line in run.stdout.splitlines() if line.startswith('ERROR')]
        caught = run.returncode == 1 and any(expected in line for line in errors)
        failures += not caught
        print(f"{name}: {'caught' if caught else 'NOT CAUGHT'} "
              f"({errors[0] if errors else run.stdout.strip().splitlines()[-1]})")
    print('SCAN TEST PASS' if failures == 0 else f'SCAN TEST FAIL: {failures} faults not caught')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

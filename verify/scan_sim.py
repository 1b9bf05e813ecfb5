#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PERIOD_NS = 50
PATTERN_BITS = 96


def port_index(bit, name):
    match = re.fullmatch(re.escape(name) + r'\[(\d+)\]', bit)
    return int(match.group(1)) if match else None


# scan pins and buffer-like cells reached from a net
def successors(design, net, parity, scan_out):
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads[net]:
            if instance == 'port':
                if port_index(pin, scan_out) is not None:
                    found.append(('out', pin, parity))
                continue
            cell = design.cell(instance)
            if cell is None:
                continue
            through = cell.pass_through()
            if through and pin == through[0]:
                output = design.net(instance, cell.outputs()[0])
                if output is not None:
                    pending.append((output, parity ^ through[1]))
            elif cell.kind == 'ff' and pin == cell.scan_pin('test_scan_in'):
                found.append(('flop', instance, parity))
            elif cell.kind == 'latch' and pin == cell.data_in:
                found.append(('latch', instance, parity))
    return found


def flop_outputs(design, instance, parity):
    cell = design.cell(instance)
    for pin in cell.outputs():
        net = design.net(instance, pin)
        if net is None:
            continue
        function = cell.functions.get(pin, '').replace(' ', '')
        yield net, parity ^ function.startswith('!') ^ function.endswith('N')


# the driver of a net, back through buffer-like cells, with its parity
def source(design, net):
    parity = False
    for _ in range(1000):
        if net is None or net.startswith("1'b"):
            return net, parity
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, parity
        instance, pin = drivers[0]
        if instance == 'port':
            return pin, parity
        cell = design.cell(instance)
        through = cell.pass_through() if cell else None
        if not through:
            return f'{instance}/{pin}', parity
        parity ^= through[1]
        net = design.net(instance, through[0])
    return None, parity


def held_value(design, net, holds):
    driver, parity = source(design, net)
    if driver is None:
        return None
    if driver.startswith("1'b"):
        return int(driver[-1]) ^ parity
    if driver in holds:
        return int(holds[driver]) ^ parity
    if '/' in driver:
        instance, pin = driver.rsplit('/', 1)
        cell = design.cell(instance)
        if cell and not cell.inputs() and cell.functions.get(pin, '').strip() in ('0', '1'):
            return int(cell.functions[pin].strip()) ^ parity
    return None


# the input that a cell passes while its other pins are held, with its inversion
def held_input(design, instance, cell, holds):
    if cell.kind != 'logic' or len(cell.outputs()) != 1 or len(cell.inputs()) > 6:
        return None
    function = cell.functions.get(cell.outputs()[0])
    if not function:
        return None
    fixed = {}
    free = []
    for pin in cell.inputs():
        value = held_value(design, design.net(instance, pin), holds)
        if value is None:
            free.append(pin)
        else:
            fixed[pin] = value
    for candidate in free:
        others = [pin for pin in free if pin != candidate]
        outputs = set()
        for combination in range(1 << (len(others) + 1)):
            values = dict(fixed)
            values.update({pin: (combination >> index) & 1 for index, pin in enumerate(others + [candidate])})
            outputs.add(netlist.evaluate(function, values) == bool(values[candidate]))
        if len(outputs) == 1:
            return candidate, not outputs.pop()
    return None


# the port a flop's or latch's clock comes from in shift mode, and its inversion
def clock_source(design, instance, holds):
    cell = design.cell(instance)
    expression = (cell.clock or '').replace(' ', '')
    inverted = expression.startswith('!')
    net = design.net(instance, expression.strip('!()'))
    for _ in range(1000):
        drivers = design.drivers.get(net, []) if net else []
        if len(drivers) != 1:
            return None, inverted
        driver, output = drivers[0]
        if driver == 'port':
            return output, inverted
        library = design.cell(driver)
        if library is None:
            return None, inverted
        if library.kind == 'clock_gate' and library.clock_pin:
            net = design.net(driver, library.clock_pin)
            continue
        through = library.pass_through() or held_input(design, driver, library, holds)
        if through is None:
            return f'{driver}/{output}', inverted
        inverted ^= through[1]
        net = design.net(driver, through[0])
    return None, inverted


# cycles from scan_in to scan_out, with every clock in phase and the pins
# driven and read a quarter period after each rising edge
def latency(elements):
    time = 0.25
    for kind, inverted in elements:
        edge = 0.5 if inverted else 0.0
        if kind == 'flop':
            time = math.floor(time - edge) + 1 + edge
        elif (time - edge) % 1.0 >= 0.5:
            time = math.floor(time - edge) + 1 + edge
    return math.ceil(time - 0.25)


def trace(design, scan_in, scan_out, scan_enable, expected_chains, clocks=(), holds=None):
    holds = holds or {}
    faults = []
    chains = []
    starts = sorted((port_index(bit, scan_in), bit) for bit in design.top.bits(scan_in))
    if expected_chains is not None and len(starts) < expected_chains:
        faults.append(f'{len(starts)} scan inputs for {expected_chains} chains')
    visited = {}
    for index, bit in starts:
        if expected_chains is not None and index >= expected_chains:
            continue
        flops = []
        latches = []
        elements = []
        heads = [(design.find(bit), False)]
        end = None
        while True:
            found = []
            for net, parity in heads:
                found += successors(design, net, parity, scan_out)
            where = flops[-1] if flops else bit
            if not found:
                faults.append(f'chain {index}: broken after {where} ({len(flops)} flops)')
                break
            if len(found) > 1:
                names = ', '.join(name for _, name, _ in found[:4])
                faults.append(f'chain {index}: forks after {where} into {names}')
                break
            kind, name, parity = found[0]
            if kind == 'out':
                end = (name, parity)
                break
            if name in visited:
                faults.append(f'chain {index}: {name} already in chain {visited[name]}')
                break
            visited[name] = index
            clock, inverted = clock_source(design, name, holds)
            if clocks and clock not in clocks:
                faults.append(f'chain {index}: {name} is clocked from {clock}, not from a shift clock')
            elements.append(('flop' if kind == 'flop' else 'latch', inverted))
            if kind == 'latch':
                latches.append(name)
            else:
                flops.append(name)
            heads = list(flop_outputs(design, name, parity))
        if end is None:
            chains.append({'index': index, 'flops': flops, 'latches': latches, 'parity': False, 'complete': False,
                           'cycles': 0})
            continue
        if port_index(end[0], scan_out) != index:
            faults.append(f'chain {index}: starts at {bit} and ends at {end[0]}')
        if not flops:
            faults.append(f'chain {index}: length 0')
        chains.append({'index': index, 'flops': flops, 'latches': latches, 'parity': end[1], 'complete': True,
                       'cycles': latency(elements)})

    # every flop in a chain, shifting when scan_en is high
    lost = [name for name, (cell, _) in design.instances.items()
            if design.cells.get(cell) and design.cells[cell].kind == 'ff' and name not in visited]
    if lost:
        faults.append(f'{len(lost)} flops in no chain, first {", ".join(sorted(lost)[:5])}')
    wrong_enable = []
    for name in visited:
        cell = design.cell(name)
        pin = cell.scan_pin('test_scan_enable')
        if pin is None:
            continue
        driver, parity = source(design, design.net(name, pin))
        if driver != scan_enable or parity:
            wrong_enable.append(f'{name} ({driver})')
    if wrong_enable:
        faults.append(f'{len(wrong_enable)} chain flops with the scan enable not from {scan_enable}, '
                      f'first {", ".join(sorted(wrong_enable)[:3])}')
    if expected_chains is not None and len([chain for chain in chains if chain['complete']]) < expected_chains:
        faults.append(f'{len([c for c in chains if c["complete"]])} complete chains of {expected_chains}')
    return chains, faults


# the simulator ignores specify blocks, so the delayed copies of clock and
# data that the kit's timing checks should drive stay undriven and no flop
# ever clocks. A run-time copy of each model drives them from their own pins.
def prepare_models(paths, folder):
    os.makedirs(folder, exist_ok=True)
    prepared = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if 'delayed_' not in text:
            prepared.append(os.path.abspath(path))
            continue
        parts = re.split(r'(?m)^(\s*specify\b)', text)
        for index in range(1, len(parts) - 1, 2):
            body = parts[index + 1][:parts[index + 1].find('endspecify')]
            pairs = {}
            for check in re.finditer(r'\$(?:setuphold|recrem)\s*\((.*?)\)\s*;', body, re.DOTALL):
                fields = [field.strip() for field in check.group(1).split(',')]
                if len(fields) < 9:
                    continue
                for event, delayed in ((fields[0], fields[7]), (fields[1], fields[8])):
                    signal = re.sub(r'^(posedge|negedge)\s+', '', event.split('&&&')[0].strip())
                    if delayed and re.fullmatch(r'\w+', signal):
                        pairs[delayed] = signal
            parts[index] = ''.join(f'\n\tassign {delayed} = {signal};' for delayed, signal in sorted(pairs.items())) \
                + '\n' + parts[index]
        text = ''.join(parts)

        # a zero-delay flop races a clock that passes more gates than its data,
        # so flop outputs change a tenth of a nanosecond after the edge
        modules = re.split(r'(?m)^(?=\s*module\b)', text)
        for index, module in enumerate(modules):
            if re.search(r'\bihp_(dff|latch)', module):
                modules[index] = re.sub(r'(?m)^(\s*)(buf|not)(\s*\(\s*Q(_N)?\s*,)', r'\1\2 #(0.1)\3', module)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, 'w') as handle:
            handle.write(''.join(modules))
        prepared.append(copy)
    return prepared


def stimulus(chain, cycles):
    lead = 4 + 2 * chain
    bits = []
    for cycle in range(cycles):
        if cycle < lead:
            bits.append(0)
        elif cycle == lead:
            bits.append(1)
        elif cycle < lead + 4:
            bits.append(0)
        else:
            bits.append(1 if (cycle - lead - 4 + chain) % 4 >= 2 else 0)
    return bits


def testbench(design, top, scan_in, scan_out, clocks, holds, cycles, width):
    lines = ['`timescale 1ns/1ps', '', 'module scan_tb;']
    connections = []
    for name in design.top.ports:
        direction = design.top.directions.get(name)
        declared = design.top.ranges.get(name)
        vector = f'[{declared[0]}:{declared[1]}] ' if declared else ''
        if direction == 'input':
            value = holds.get(name, '0')
            value = value if declared else "1'b" + value
            lines.append(f'  logic {vector}{name} = {value};')
        else:
            lines.append(f'  wire {vector}{name};')
        connections.append(f'    .{name}({name})')
    lines += [f'  logic [{width - 1}:0] pattern [0:{cycles - 1}];', '  integer trace;', '']
    lines += [f'  {top} dut (', ',\n'.join(connections), '  );', '']
    for clock in clocks:
        lines.append(f'  always #{PERIOD_NS / 2} {clock} = ~{clock};')
    lead = clocks[0]
    lines += [
        '',
        '  initial begin',
        '    $readmemb("scan_in.txt", pattern);',
        '    trace = $fopen("scan_out.txt", "w");',
        f'    for (int cycle = 0; cycle < {cycles}; cycle++) begin',
        f'      @(posedge {lead});',
        f'      #{PERIOD_NS / 4};',
        f'      $fdisplay(trace, "%b", {scan_out}[{width - 1}:0]);',
        f'      {scan_in}[{width - 1}:0] = pattern[cycle];',
        '    end',
        '    $fclose(trace);',
        '    $finish;',
        '  end',
        '',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def compare(chains, patterns, observed, cycles):
    faults = []
    results = []
    for chain in chains:
        index = chain['index']
        length = chain['cycles']
        sent = patterns[index]
        seen = [row[index] for row in observed]
        errors = [cycle for cycle in range(length, cycles) if seen[cycle] != sent[cycle - length] ^ chain['parity']]
        shift = None
        for delay in range(0, cycles - PATTERN_BITS // 2):
            if all(seen[cycle] == sent[cycle - delay] ^ chain['parity'] for cycle in range(delay, cycles)):
                shift = delay
                break
        results.append((index, length, shift, cycles - length, len(errors)))
        if errors:
            faults.append(f'chain {index}: {len(errors)} of {cycles - length} bits differ at scan_out, first at cycle '
                          f'{errors[0]}; it shifts in {shift if shift is not None else "no fixed number of"} cycles, '
                          f'the netlist gives {length}')
    return results, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--model', action='append', default=[])
    parser.add_argument('--work', required=True)
    parser.add_argument('--chains', type=int)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--physical', action='append', default=['bondpad_*', 'sg13g2_Corner', 'sg13g2_Filler*'],
                        help='cells without function, such as pads of the seal ring')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--trace-only', action='store_true')
    parser.add_argument('--four-state', help='script that runs FILES.f TOP SEED LOG in a four-state simulator')
    options = parser.parse_args()

    if not options.trace_only and not options.four_state and shutil.which('verilator') is None:
        print('SCAN FAIL the simulator (verilator) is not installed')
        return 2
    for path in options.netlist + options.liberty + options.model:
        if not os.path.isfile(path):
            print(f'SCAN FAIL missing {path}')
            return 2
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    started = time.time()

    # chains from the netlist
    cells = netlist.read_liberty(options.liberty)
    design = netlist.Design(netlist.read_verilog(options.netlist), options.top, cells)
    unknown = [cell for cell in design.unknown if not any(fnmatch.fnmatch(cell, pattern) for pattern in options.physical)]
    if unknown:
        print(f'SCAN FAIL cells without a library: {" ".join(sorted(unknown))}')
        return 2
    holds = dict(item.split('=', 1) for item in options.hold)
    chains, faults = trace(design, options.scan_in, options.scan_out, options.scan_enable, options.chains,
                           options.clock, holds)
    flops = sum(len(chain['flops']) for chain in chains)
    print(f'netlist: {len(design.instances)} cells, {flops} flops in {len(chains)} chains '
          f'({time.time() - started:.1f} s)')
    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, {len(chain['latches'])} lockup latches, "
              f"{chain['cycles']} cycles"
              f"{', inverting' if chain['parity'] else ''}"
              f"{'' if chain['complete'] else ', incomplete'}")
    with open(os.path.join(options.work, 'chains.txt'), 'w') as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {len(chain['flops'])}\n")
            handle.writelines(f'  {name}\n' for name in chain['flops'])
    for fault in faults:
        print(f'ERROR {fault}')
    if faults or options.trace_only:
        print('SCAN FAIL' if faults else 'SCAN TRACE PASS')
        return 1 if faults else 0

    # shift simulation
    width = max(chain['index'] for chain in chains) + 1
    cycles = max(chain['cycles'] for chain in chains) + PATTERN_BITS
    patterns = [stimulus(index, cycles) for index in range(width)]
    with open(os.path.join(options.work, 'scan_in.txt'), 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(str(patterns[index][cycle]) for index in reversed(range(width))) + '\n')
    bench = testbench(design, options.top, options.scan_in, options.scan_out, options.clock, holds, cycles, width)
    with open(os.path.join(options.work, 'scan_tb.sv'), 'w') as handle:
        handle.write(bench)

    output = os.path.join(options.work, 'scan_out.txt')
    if os.path.exists(output):
        os.remove(output)
    if options.four_state:
        built_at = time.time()
        with open(os.path.join(options.work, 'files.f'), 'w') as handle:
            handle.write('-D FUNCTIONAL\n')
            handle.writelines(f'-v {os.path.abspath(path)}\n' for path in options.model)
            handle.writelines(f'{os.path.abspath(path)}\n' for path in options.netlist)
            handle.write('scan_tb.sv\n')
        ran = subprocess.run([os.path.abspath(options.four_state), 'files.f', 'scan_tb', str(options.seed), 'run.log'],
                             cwd=options.work)
    else:
        ran = simulate_two_state(options)
        built_at = ran.built_at if ran else time.time()
    if ran is None:
        print(f'SCAN FAIL the simulator could not build the netlist, see {options.work}/build.log')
        return 2
    if ran.returncode or not os.path.exists(output):
        print(f'SCAN FAIL the shift simulation did not finish, see {options.work}/run.log')
        return 2
    with open(output) as handle:
        observed = [[int(bit) if bit in '01' else 2 for bit in reversed(line.strip())] for line in handle
                    if line.strip()]
    if len(observed) != cycles or any(len(row) != width for row in observed):
        print(f'SCAN FAIL scan_out.txt holds {len(observed)} of {cycles} cycles')
        return 2
    results, faults = compare(chains, patterns, observed, cycles)
    print(f'shift: {cycles} cycles at {1000 // PERIOD_NS} MHz, {"four" if options.four_state else "two"}-state, '
          f'build {built_at - started:.0f} s, run {time.time() - built_at:.0f} s')
    for index, length, shift, checked, errors in results:
        simulated = 'no fixed number' if shift is None else shift
        print(f'chain {index}: {length} cycles from the netlist, {simulated} in simulation, {checked} bits checked, '
              f'{errors} wrong')
    for fault in faults:
        print(f'ERROR {fault}')
    print('SCAN FAIL' if faults else 'SCAN PASS')
    return 1 if faults else 0


def simulate_two_state(options):
    build = os.path.join(options.work, 'obj')
    command = ['verilator', '--binary', '--timing', '-j', str(options.threads), '--top-module', 'scan_tb',
               '-DFUNCTIONAL', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-SPECIFYIGN', '-Wno-ASSIGNIN',
               '--x-initial', 'unique', '--x-assign', 'unique', '--timescale', '1ns/1ps',
               '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0', '--Mdir', build, '-o', 'scan_tb',
               *prepare_models(options.model, os.path.join(options.work, 'models')),
               *[os.path.abspath(path) for path in options.netlist], 'scan_tb.sv']
    with open(os.path.join(options.work, 'build.log'), 'w') as log:
        built = subprocess.run(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        return None
    built_at = time.time()
    with open(os.path.join(options.work, 'run.log'), 'w') as log:
        ran = subprocess.run([os.path.join(build, 'scan_tb'), '+verilator+rand+reset+2',
                              f'+verilator+seed+{options.seed}'], cwd=options.work, stdout=log,
                             stderr=subprocess.STDOUT)
    ran.built_at = built_at
    return ran


if __name__ == '__main__':
    sys.exit(main())

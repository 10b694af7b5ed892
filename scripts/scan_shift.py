#!/usr/bin/env python3
"""Scan chain trace of a netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_\w+$')
BUFFER = re.compile(r'^(BUFx|HB\dx|CKBUFx)\w*_ASAP7_75t_\w+$')
INVERTER = re.compile(r'^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', re.S)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    drivers = {}
    for statement in text.split(';'):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        cell, name, body = match.groups()
        name = name.strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return instances, drivers


def trace_back(net, instances, drivers):
    """Follow a net back through buffers and inverters to a flop or a port."""
    inversions = 0
    path = []
    while True:
        port = re.fullmatch(r'scan_in\[(\d+)\]', net)
        if port:
            return ('port', int(port.group(1))), inversions, None
        if net not in drivers:
            return None, inversions, f'net {net} has no driver'
        name, pin = drivers[net]
        if name in path:
            return None, inversions, f'net {net} is driven through a loop'
        path.append(name)
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == 'QN':
            return ('flop', name), inversions, None
        if BUFFER.match(cell) or INVERTER.match(cell):
            if INVERTER.match(cell):
                inversions += 1
            net = pins.get('A', '')
            continue
        return None, inversions, f'net {net} is driven by {cell} {name}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--args', help='plusargs for the testbench')
    options = parser.parse_args()

    # Read the netlist
    print(f'scan-shift: reading {options.netlist}', flush=True)
    instances, drivers = read_netlist(options.netlist)
    flops = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell))
    print(f'scan-shift: {len(instances)} cells, {len(flops)} scan flops')
    errors = []

    # Find the source of every scan input
    following = {}
    for flop in flops:
        scan_in = instances[flop][1].get('SI', '')
        if not scan_in:
            errors.append(f'SI of {flop} is open')
            continue
        source, inversions, problem = trace_back(scan_in, instances, drivers)
        if problem:
            errors.append(f'SI of {flop}: {problem}')
            continue
        following.setdefault(source, []).append((flop, inversions))
    for source, targets in following.items():
        if len(targets) > 1:
            names = ', '.join(name for name, _ in targets[:3])
            errors.append(f'{source[1]} drives the SI of {len(targets)} flops ({names})')

    # Walk each chain from its scan_in to its scan_out
    lengths = []
    parities = []
    seen = set()
    for chain in range(options.chains):
        source = ('port', chain)
        length = 0
        inversions = 0
        while len(following.get(source, [])) == 1:
            flop, step_inversions = following[source][0]
            if flop in seen:
                errors.append(f'chain {chain} meets {flop} a second time')
                break
            seen.add(flop)
            length += 1
            inversions += step_inversions + 1
            source = ('flop', flop)
        end, end_inversions, problem = trace_back(f'scan_out[{chain}]', instances, drivers)
        if problem or end != source or length == 0:
            last = source[1] if source[0] == 'flop' else f'scan_in[{chain}]'
            errors.append(f'chain {chain} ends in no port after {length} flops, at {last}')
            lengths.append(-1)
            parities.append(-1)
            continue
        inversions += end_inversions
        lengths.append(length)
        parities.append(inversions % 2)
        kind = 'inverting' if inversions % 2 else 'not inverting'
        print(f'scan-shift: chain {chain} traced, {length} flops, {inversions} inversions, {kind}')

    # Every flop on exactly one chain, and the chains balanced
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        errors.append(f'{len(missing)} scan flops are on no chain, such as {missing[0]}')
    traced = [length for length in lengths if length > 0]
    if len(traced) == options.chains and max(traced) - min(traced) > 1:
        errors.append(f'chains of {min(traced)} to {max(traced)} flops are not balanced to within one')

    if options.args:
        with open(options.args, 'w') as handle:
            handle.write(f'+flops={len(flops)}\n')
            for chain in range(options.chains):
                handle.write(f'+length{chain}={lengths[chain]}\n+parity{chain}={parities[chain]}\n')

    for error in errors:
        print(f'scan-shift: {error}')
    if errors:
        print(f'scan-shift: trace FAIL, {len(errors)} faults')
        return 1
    print(f'scan-shift: trace PASS, {len(flops)} flops on {options.chains} chains')
    return 0


if __name__ == '__main__':
    sys.exit(main())

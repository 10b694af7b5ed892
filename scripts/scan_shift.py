#!/usr/bin/env python3
"""Scan chain trace of a netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_\w+$')
SPARE = re.compile(r'^spare_')
LATCH = re.compile(r'^(DLL|DHL)x\d+_ASAP7_75t_\w+$')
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


def trace_back(net, instances, drivers, latches):
    """Follow a net back through buffers, inverters and latches to a flop or a port."""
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
        if LATCH.match(cell) and pin == 'Q':
            latches.append(name)
            net = pins.get('D', '')
            continue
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
    parser.add_argument('--lockups', help='lock-up latch probes for the testbench')
    options = parser.parse_args()

    # Read the netlist
    print(f'scan-shift: reading {options.netlist}', flush=True)
    instances, drivers = read_netlist(options.netlist)
    flops = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell))
    latches = sorted(name for name, (cell, _) in instances.items() if LATCH.match(cell))
    print(f'scan-shift: {len(instances)} cells, {len(flops)} scan flops, {len(latches)} latches')
    errors = []

    # Set the unused spare flops apart
    # A spare flop stands in no chain while its QN is open. Once QN drives a
    # net it is checked like any other scan flop.
    spares = [flop for flop in flops if SPARE.match(flop) and not instances[flop][1].get('QN')]
    flops = sorted(set(flops) - set(spares))
    print(f'scan-shift: {len(spares)} spare flops with QN open, counted apart; {len(flops)} scan flops to trace')

    # Find the source of every scan input
    following = {}
    for flop in flops:
        scan_in = instances[flop][1].get('SI', '')
        if not scan_in:
            errors.append(f'SI of {flop} is open')
            continue
        passed = []
        source, inversions, problem = trace_back(scan_in, instances, drivers, passed)
        if problem:
            errors.append(f'SI of {flop}: {problem}')
            continue
        following.setdefault(source, []).append((flop, inversions, passed))
    for source, targets in following.items():
        if len(targets) > 1:
            names = ', '.join(target[0] for target in targets[:3])
            errors.append(f'{source[1]} drives the SI of {len(targets)} flops ({names})')

    # Walk each chain from its scan_in to its scan_out
    lengths = []
    parities = []
    seen = set()
    lockups = []
    for chain in range(options.chains):
        source = ('port', chain)
        length = 0
        inversions = 0
        chain_latches = []
        while len(following.get(source, [])) == 1:
            flop, step_inversions, passed = following[source][0]
            if flop in seen:
                errors.append(f'chain {chain} meets {flop} a second time')
                break
            seen.add(flop)
            length += 1
            inversions += step_inversions + 1
            chain_latches += passed
            source = ('flop', flop)
        passed = []
        end, end_inversions, problem = trace_back(f'scan_out[{chain}]', instances, drivers, passed)
        chain_latches += passed
        if problem or end != source or length == 0:
            last = source[1] if source[0] == 'flop' else f'scan_in[{chain}]'
            errors.append(f'chain {chain} ends in no port after {length} flops, at {last}')
            lengths.append(-1)
            parities.append(-1)
            continue
        inversions += end_inversions
        lengths.append(length)
        parities.append(inversions % 2)
        lockups += chain_latches
        kind = 'inverting' if inversions % 2 else 'not inverting'
        print(f'scan-shift: chain {chain} traced, {length} flops, {len(chain_latches)} lock-up latches, '
              f'{inversions} inversions, {kind}')

    # Every flop on exactly one chain, and the chains balanced
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        errors.append(f'{len(missing)} scan flops are on no chain, such as {missing[0]}')
    # Every latch a lock-up latch of one chain, open while its clock is low
    for latch in latches:
        if latch not in lockups:
            errors.append(f'latch {latch} is on no chain')
        elif not instances[latch][0].startswith('DLL'):
            errors.append(f'lock-up latch {latch} ({instances[latch][0]}) is not transparent while its clock is low')
    if len(set(lockups)) != len(lockups):
        errors.append('a lock-up latch lies on more than one chain')

    traced = [length for length in lengths if length > 0]
    if len(traced) == options.chains and max(traced) - min(traced) > 1:
        errors.append(f'chains of {min(traced)} to {max(traced)} flops are not balanced to within one')

    if options.args:
        with open(options.args, 'w') as handle:
            handle.write(f'+flops={len(flops)}\n+spares={len(spares)}\n')
            for chain in range(options.chains):
                handle.write(f'+length{chain}={lengths[chain]}\n+parity{chain}={parities[chain]}\n')

    # Probes of the lock-up latches for the testbench
    # An escaped name needs a space before the pin that follows it.
    if options.lockups:
        paths = [f'dut.{latch} ' if latch.startswith('\\') else f'dut.{latch}' for latch in lockups]
        with open(options.lockups, 'w') as handle:
            handle.write(f'localparam int LOCKUPS = {len(lockups)};\n')
            if lockups:
                clocks = ', '.join(f'{path}.CLK' for path in reversed(paths))
                outputs = ', '.join(f'{path}.Q' for path in reversed(paths))
                names = ', '.join(f'"{name}"' for name in (latch.lstrip('\\') for latch in lockups))
                handle.write(f'wire [LOCKUPS-1:0] lockup_clock = {{{clocks}}};\n')
                handle.write(f'wire [LOCKUPS-1:0] lockup_out = {{{outputs}}};\n')
                handle.write(f"string lockup_name [LOCKUPS] = '{{{names}}};\n")
            else:
                handle.write("wire [0:0] lockup_clock = 1'b0;\nwire [0:0] lockup_out = 1'b0;\n")
                handle.write("string lockup_name [1] = '{\"\"};\n")

    for error in errors:
        print(f'scan-shift: {error}')
    if errors:
        print(f'scan-shift: trace FAIL, {len(errors)} faults')
        return 1
    print(f'scan-shift: trace PASS, {len(flops)} flops on {options.chains} chains, {len(spares)} spare flops apart')
    return 0


if __name__ == '__main__':
    sys.exit(main())

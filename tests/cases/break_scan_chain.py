#!/usr/bin/env python3
"""Broken scan chain."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^(\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()', re.M)
LOCKUP = re.compile(r'^(\s*)DLL(x\d+_ASAP7_75t_\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)', re.M)
SPARE_FLOP = re.compile(r'^(\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+)((spare_x\d+_y\d+)_flop_\d+)(\s*\()(?![^;]*\.QN\()',
                        re.M)
SCAN_IN = re.compile(r'\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('copy')
    parser.add_argument('--mode', choices=['cut', 'skip', 'open-high', 'spare-used'], required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()

    # Swap the first lock-up latch for one that is open while its clock is high
    if options.mode == 'open-high':
        latch = LOCKUP.search(text)
        if not latch:
            sys.exit('broken chain: the netlist has no lock-up latch')
        swapped = latch.expand(r'\1DHL\2\3\4')
        open(options.copy, 'w').write(text[:latch.start()] + swapped + text[latch.end():])
        print(f'broken chain: swapped lock-up latch {latch.group(4)} for DHL{latch.group(2)}, in {options.copy}')
        return

    # Let the first spare flop with QN open drive its cluster's spare buffer, off every chain
    if options.mode == 'spare-used':
        flop = SPARE_FLOP.search(text)
        if not flop:
            sys.exit('broken chain: the netlist has no spare flop with QN open')
        prefix = flop.group(3)
        net = f'{prefix}_flop_used'
        buffer = re.search(rf'^\s*BUFx\w+\s+({prefix}_buf_\d+)\s*\(\.A\(\s*({prefix}_low)\s*\)', text, re.M)
        if not buffer:
            sys.exit(f'broken chain: cluster {prefix} has no spare buffer tied low')
        declaration = re.search(rf'^\s*wire\s+{prefix}_low\s*;\n', text, re.M)
        if not declaration:
            sys.exit(f'broken chain: the netlist declares no wire {prefix}_low')
        edits = sorted([
            (declaration.end(), declaration.end(), f' wire {net};\n'),
            (flop.end(), flop.end(), f'.QN({net}),\n    '),
            (buffer.start(2), buffer.end(2), net),
        ], reverse=True)
        for start, end, insert in edits:
            text = text[:start] + insert + text[end:]
        open(options.copy, 'w').write(text)
        print(f'broken chain: spare flop {flop.group(2)} drives {buffer.group(1)} from its QN, on no chain, '
              f'in {options.copy}')
        return

    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        sys.exit('broken chain: the netlist has no scan flops')

    # Find each flop's SI connection, and the flop that drives it directly
    connections = {}
    driver = {}
    for index, flop in enumerate(flops):
        end = text.index(';', flop.end())
        body = text[flop.end():end]
        scan_in = SCAN_IN.search(body)
        flop_out = re.search(r'\.QN\(\s*(\\\S+\s|[^()]*?)\s*\)', body)
        connections[index] = (flop.end() + scan_in.start(), flop.end() + scan_in.end(), scan_in.group(1).strip())
        if flop_out and flop_out.group(1).strip():
            driver[flop_out.group(1).strip()] = index

    # Take a flop from the middle of the file whose SI comes straight from another flop
    middle = len(flops) // 2
    victim = next(index for index in range(middle, len(flops)) if connections[index][2] in driver)
    start, end, net = connections[victim]
    name = flops[victim].group(2).strip()

    if options.mode == 'cut':
        replacement = '.SI()'
        message = f'cut the link into the SI of {name}'
    else:
        previous = driver[net]
        replacement = f'.SI({connections[previous][2]} )'
        message = f'moved the SI of {name} to the SI net of {flops[previous].group(2).strip()}, skipping it'

    open(options.copy, 'w').write(text[:start] + replacement + text[end:])
    print(f'broken chain: {message}, in {options.copy}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Broken scan chain."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^(\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()', re.M)
LOCKUP = re.compile(r'^(\s*)DLL(x\d+_ASAP7_75t_\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)', re.M)
SCAN_IN = re.compile(r'\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('copy')
    parser.add_argument('--mode', choices=['cut', 'skip', 'open-high'], required=True)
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

#!/usr/bin/env python3
"""FIFO clock gates qualified by a flag that reset leaves unknown."""

import json
import os
import pathlib
import re
import sys

# Add a flag without reset to the FIFO, set by the first push, and take it
# into each entry's clock gate enable. Until that push the flag is unknown,
# so the gate of the entry written first sees an unknown enable.
FLAG = '''  logic armed;

  always_ff @(posedge clk) begin
    if (push) begin
      armed <= 1'b1;
    end
  end

  // Entries, each behind its own clock gate'''

target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
changed = 0
listing = []
for source in json.load(open(os.environ.get('DESIGN_JSON', 'design.json')))['files']:
    text = pathlib.Path(source).read_text()
    if pathlib.Path(source).name == 'sync_fifo.sv':
        text, flags = re.subn(r'  // Entries, each behind its own clock gate', FLAG, text)
        text, count = re.subn(r'\.enable\s*\(\(push && ', '.enable      ((push && armed && ', text)
        changed += min(flags, count)
    copy = target / pathlib.Path(source).name
    copy.write_text(text)
    listing.append(str(copy))

if changed == 0:
    sys.exit('unset gate enable: the FIFO entry gates were not found')
(target / 'files.f').write_text('\n'.join(listing) + '\n')
print(f'unset gate enable: FIFO entry gates qualified by a flag without reset, in {target}')

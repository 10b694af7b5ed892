#!/usr/bin/env python3
"""Request port that drops req_ready for a cycle after each transfer."""

import json
import pathlib
import sys

# Copy every source of the design, clearing the skid buffer's ready flop after each push
target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
changed = 0
listing = []
for source in json.load(open('design.json'))['files']:
    text = pathlib.Path(source).read_text()
    if pathlib.Path(source).name == 'req_stage.sv':
        old = 'ready_q     <= run & ~spare_valid_next;'
        changed = text.count(old)
        text = text.replace(old, 'ready_q     <= run & ~spare_valid_next & ~push;')
    copy = target / pathlib.Path(source).name
    copy.write_text(text)
    listing.append(str(copy))

if changed != 1:
    sys.exit('half-rate port: the ready flop of the skid buffer was not found')
(target / 'files.f').write_text('\n'.join(listing) + '\n')
print(f'half-rate port: req_ready drops after every transfer, in {target}')

#!/usr/bin/env python3
"""Clock gates left shut in reset."""

import json
import os
import pathlib
import re
import sys

# Copy every source of the design, taking the reset term out of each clock gate enable
target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
changed = 0
listing = []
for source in json.load(open(os.environ.get('DESIGN_JSON', 'design.json')))['files']:
    text = pathlib.Path(source).read_text()
    text, count = re.subn(r'(\.enable\s*\(.*?)\s*\|\|\s*rst\)\s*,', r'\1),', text)
    changed += count
    copy = target / pathlib.Path(source).name
    copy.write_text(text)
    listing.append(str(copy))

if changed == 0:
    sys.exit('shut gates: no clock gate enable holds the reset term')
(target / 'files.f').write_text('\n'.join(listing) + '\n')
print(f'shut gates: {changed} clock gate enables no longer hold the reset, in {target}')

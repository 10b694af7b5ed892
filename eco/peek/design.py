#!/usr/bin/env python3
# Design file of the patched copy

import json
import sys

source, copy_dir, target = sys.argv[1:4]

# Point every source that the patches may touch at the copy
design = json.load(open(source))
design["files"] = [f"{copy_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy_dir}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy_dir}/{design['model']}"
json.dump(design, open(target, "w"), indent=2)
print(f"peek: wrote {target} with {len(design['files'])} design files")

"""Copy of the hand-off views with four faults."""

import re
import shutil
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:])
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)

# Link every view, then replace the ones to spoil
for view in source.glob("phyllite_lru*"):
    (target / view.name).symlink_to(view.resolve())


def spoil(name, change, note):
    text = (source / name).read_text()
    spoiled = change(text)
    if spoiled == text:
        sys.exit(f"spoil_handoff: {name} has nothing to spoil for '{note}'")
    (target / name).unlink()
    (target / name).write_text(spoiled)
    print(f"spoiled: {name}: {note}")


# Add an M8 obstruction and drop the VSS pin from the abstract
def spoil_abstract(text):
    text = text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 1 1 ;\n", 1)
    return re.sub(r"^  PIN VSS\n.*?^  END VSS\n", "", text, count=1, flags=re.M | re.S)


spoil("phyllite_lru.lef", spoil_abstract, "M8 obstruction added, VSS pin removed")


# Drop req_valid from the slow timing view
def spoil_liberty(text):
    start = text.find('pin("req_valid")')
    if start < 0:
        return text
    depth = 0
    index = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return text[:start] + text[index:]


spoil("phyllite_lru_slow.lib", spoil_liberty, "pin req_valid removed")

# Empty the shift-mode constraints
spoil("phyllite_lru_shift.sdc", lambda text: "", "emptied")

#!/usr/bin/env python3
"""Cells by unit from a Yosys hierarchical statistics report (the flow's
synth_stat.txt): each direct child of the top with all its submodules."""

import re
import sys
from collections import defaultdict

header = re.compile(r"^=== (.+) ===$")
entry = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")

text = open(sys.argv[1]).read().splitlines()
top = sys.argv[2]

children = defaultdict(dict)
leaf = defaultdict(int)
names = set()
module = None
for line in text:
    found = header.match(line)
    if found:
        module = found.group(1)
        names.add(module)
        if module == "design hierarchy":
            break
        continue
    found = entry.match(line)
    if module and found and found.group(3) not in ("cells", "wires", "ports"):
        children[module][found.group(3)] = int(found.group(1))

for module, cells in children.items():
    for name, count in list(cells.items()):
        if name not in names:
            leaf[module] += count
            del cells[name]


def total(module):
    return leaf[module] + sum(count * total(child) for child, count in children[module].items())


def short(name):
    return re.sub(r"^\$paramod\\(\w+)\\.*", r"\1", name)


rows = sorted(((total(child) * count, short(child), count) for child, count in children[top].items()), reverse=True)
print(f"{'unit':24} {'instances':>9} {'cells':>8}")
for cells, name, count in rows:
    print(f"{name:24} {count:9} {cells:8}")
print(f"{'own logic':24} {'':9} {leaf[top]:8}")
print(f"{'total':24} {'':9} {total(top):8}")

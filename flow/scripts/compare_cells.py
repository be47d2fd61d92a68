# Cell-by-cell comparison of two databases

import os
import sys

import odb


# Read each cell's master, place, orientation and connections
def read_cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pins.append((iterm.getMTerm().getName(), net.getName() if net else ""))
        cells[inst.getName()] = {
            "master": inst.getMaster().getName(),
            "place": (tuple(inst.getLocation()), inst.getOrient()),
            "pins": tuple(sorted(pins)),
        }
    print(f"compare: {len(cells)} cells in {path}", flush=True)
    return cells


first = read_cells(os.environ["COMPARE_FIRST"])
second = read_cells(os.environ["COMPARE_SECOND"])

# Sort the differences by kind
added = sorted(set(second) - set(first))
removed = sorted(set(first) - set(second))
kinds = {"master": [], "place": [], "pins": []}
for name in sorted(set(first) & set(second)):
    for kind in kinds:
        if first[name][kind] != second[name][kind]:
            kinds[kind].append(name)

# Report them
print(f"compare: {len(added)} added, {len(removed)} removed, {len(kinds['master'])} with another master, "
      f"{len(kinds['place'])} placed elsewhere, {len(kinds['pins'])} connected otherwise")
for label, names in [("added", added), ("removed", removed)] + list(kinds.items()):
    for name in names[:20]:
        print(f"compare:   {label} {name}")
    if len(names) > 20:
        print(f"compare:   {label}: {len(names) - 20} more")
different = len(added) + len(removed) + sum(len(names) for names in kinds.values())
print("compare: the databases hold the same cells" if different == 0 else "compare: the databases differ")
sys.exit(1 if different else 0)

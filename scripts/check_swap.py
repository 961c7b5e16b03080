import os
import re
import sys

import odb

# usage: check_swap.py FROZEN.odb SWAP.odb ECO_SETTINGS.tcl
# The swap stage may change nothing but the masters of the withdrawn cells,
# each to its replacement.

if len(sys.argv) != 4:
    sys.exit("usage: check_swap.py FROZEN.odb SWAP.odb ECO_SETTINGS.tcl")
frozen_path, swap_path, settings_path = sys.argv[1:]


def fail(message):
    print(f"SWAP FAIL {message}")
    sys.exit(1)


for path in (frozen_path, swap_path, settings_path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

table = re.search(r"set replacement \{([^}]*)\}", open(settings_path).read())
if not table:
    fail(f"no replacement table in {settings_path}")
words = table.group(1).split()
if not words or len(words) % 2:
    fail(f"the replacement table in {settings_path} is not in pairs")
replacement = dict(zip(words[0::2], words[1::2]))


def instances(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    found = {}
    for inst in chip.getBlock().getInsts():
        nets = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                            for iterm in inst.getITerms() if iterm.getNet() is not None))
        found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus(), nets)
    if not found:
        fail(f"{path} holds no instance")
    return found


frozen = instances(frozen_path)
swapped = instances(swap_path)

problems = []
if set(frozen) != set(swapped):
    problems.append(f"{len(set(frozen) ^ set(swapped))} instances are in one database only")
counts = {}
for name in sorted(set(frozen) & set(swapped)):
    before, after = frozen[name], swapped[name]
    if before[1:] != after[1:]:
        problems.append(f"{name}: place, orientation, status or connections changed")
    if before[0] != after[0]:
        if replacement.get(before[0]) != after[0]:
            problems.append(f"{name}: {before[0]} became {after[0]}, which the table does not give")
        counts[before[0]] = counts.get(before[0], 0) + 1
    elif before[0] in replacement:
        problems.append(f"{name}: withdrawn {before[0]} was kept")

for old in sorted(replacement):
    print(f"      {old:22s} to {replacement[old]:14s} {counts.get(old, 0):6d}")
for problem in problems[:10]:
    print(f"      {problem}")
if problems:
    fail(f"{len(problems)} differences between {frozen_path} and {swap_path}")
print(f"SWAP PASS {len(frozen)} instances, {sum(counts.values())} swapped by the table, nothing else changed")

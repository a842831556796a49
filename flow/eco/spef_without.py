"""A copy of a SPEF file without the nets named in a list, so that a timer estimates those nets
instead of taking wires that an edit has made wrong. Usage: spef_without.py IN.spef NETS.txt OUT.spef
"""

import sys

with open(sys.argv[2]) as handle:
    dropped = set(line.strip() for line in handle if line.strip())

names = {}
kept = 0
removed = 0
with open(sys.argv[1]) as source, open(sys.argv[3], "w") as out:
    in_map = False
    skipping = False
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and " " in line and line[1].isdigit():
            index, name = line.split(None, 1)
            names[index] = name.strip()
        elif line.startswith("*D_NET"):
            in_map = False
            net = line.split()[1]
            skipping = names.get(net, net) in dropped
            if skipping:
                removed += 1
            else:
                kept += 1
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

missing = len(dropped) - removed
print(f"{removed} nets left out, {kept} kept, {missing} named nets not in the file")
if kept == 0:
    sys.exit("no net kept")

import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="table of flow/power/clock_cells.tcl")
parser.add_argument("tables", nargs="+", help="label=instances.tsv")
parser.add_argument("--units", help="units of flow/power/breakdown.py, to name what padding chains drive")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"clock_levels: {message}")


def number(text):
    return None if text == "NA" else float(text)


rows = []
with open(arguments.cells) as file:
    header = file.readline().rstrip("\n").split("\t")
    for line in file:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if len(row) != len(header):
            fail(f"unparsed line {line.strip()}")
        row["level"] = int(row["level"])
        rows.append(row)
if not rows:
    fail(f"{arguments.cells} is empty")
tree = [row for row in rows if row["wire_um"] != "NA"]
sinks = [row for row in rows if row not in tree]
by_name = {row["instance"]: row for row in tree}

labels = []
power = {}
for entry in arguments.tables:
    label, path = entry.split("=", 1)
    labels.append(label)
    power[label] = {}
    with open(path) as file:
        file.readline()
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[label][fields[0]] = float(fields[5])
    missing = [row["instance"] for row in tree if row["instance"] not in power[label]]
    if missing:
        fail(f"{path}: no power for {len(missing)} clock cells, first {missing[0]}")


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def arrivals(group, key):
    values = [number(row[key]) for row in group if number(row[key]) is not None]
    return (statistics.mean(values), max(values)) if values else (float("nan"), float("nan"))


def milliwatts(group, label):
    return sum(power[label][row["instance"]] for row in group) * 1e3


print("clock cells by level from the clock port; arrivals at SS without derates at the inputs, ps")
print(f"{'level':>5}  {'cells':<48}{'wire um':>9}{'mean':>7}{'max':>7}{'registers':>10}{'mean':>7}{'max':>7}"
      + "".join(f"{label:>14}" for label in labels))
levels = sorted({row["level"] for row in rows})
for level in levels:
    group = [row for row in tree if row["level"] == level]
    sink_group = [row for row in sinks if row["level"] == level and row["master"].startswith(("SDF", "DFF"))]
    masters = collections.Counter(short(row["master"]) for row in group)
    text = ", ".join(f"{count} {master}" for master, count in masters.most_common())
    wire = sum(number(row["wire_um"]) or 0.0 for row in group)
    mean, worst = arrivals(group, "input_max")
    sink_mean, sink_worst = arrivals(sink_group, "input_max")
    print(f"{level:>5}  {text[:47]:<48}{wire:>9.1f}{mean:>7.1f}{worst:>7.1f}{len(sink_group):>10}{sink_mean:>7.1f}{sink_worst:>7.1f}"
          + "".join(f"{milliwatts(group, label):>14.4f}" for label in labels))
registers = [row for row in sinks if row["master"].startswith(("SDF", "DFF"))]
mean, worst = arrivals(registers, "input_max")
earliest = min(number(row["input_max"]) for row in registers if number(row["input_max"]) is not None)
print(f"registers: {len(registers)}, clock arrival {earliest:.1f} to {worst:.1f} ps, mean {mean:.1f} ps")
print("all clock cells: " + ", ".join(f"{label} {milliwatts(tree, label):.4f} mW" for label in labels))
print()
print("clock cells by kind, mW")


def kind_of(row):
    name = row["instance"]
    if row["master"].startswith("ICG"):
        return "clock gates"
    if name.startswith("clkload"):
        return "dummy loads"
    if name.startswith("delaybuf"):
        return "root delay buffers"
    if name.startswith("clk_group_delay"):
        return "padding"
    if name.startswith("clk_tile"):
        return "tile branch"
    if name.startswith("clkbuf") and int(row["registers"]) + int(row["macros"]) > 0:
        return "leaf buffers"
    return "tree buffers"


kinds = collections.defaultdict(list)
for row in tree:
    kinds[kind_of(row)].append(row)
print(f"{'kind':<20}{'cells':>7}{'wire um':>10}" + "".join(f"{label:>14}" for label in labels))
for kind, group in sorted(kinds.items(), key=lambda item: -milliwatts(item[1], labels[0])):
    wire = sum(number(row["wire_um"]) or 0.0 for row in group)
    print(f"{kind:<20}{len(group):>7}{wire:>10.1f}" + "".join(f"{milliwatts(group, label):>14.4f}" for label in labels))

leaves = [row for row in tree if int(row["registers"]) > 0]
counts = [int(row["registers"]) for row in leaves]
print(f"leaves (cells driving registers): {len(leaves)}, registers per leaf mean {statistics.mean(counts):.1f}, "
      f"median {statistics.median(counts):.0f}, from {min(counts)} to {max(counts)}")
print()

# delay chains of the core's padding, each from its first stage down to the first cell that is not
# one of them
delays = {name for name in by_name if name.startswith("clk_group_delay_")}
if not delays:
    sys.exit(0)
children = collections.defaultdict(list)
for row in rows:
    children[row["parent"]].append(row)
units = {}
if arguments.units:
    with open(arguments.units) as file:
        for line in file:
            name, _, unit = line.rstrip("\n").split("\t")
            units[name] = unit


def driven_units(name, depth=0):
    found = collections.Counter()
    for child in children[name]:
        if child["instance"] in by_name and depth < 40:
            found.update(driven_units(child["instance"], depth + 1))
        else:
            found[units.get(child["instance"], "other")] += 1
    return found


chains = []
for name in delays:
    if by_name[name]["parent"] in delays:
        continue
    chain = [by_name[name]]
    while True:
        following = [child for child in children[chain[-1]["instance"]] if child["instance"] in delays]
        if len(following) != 1:
            break
        chain.append(following[0])
    below = [child for child in children[chain[-1]["instance"]]]
    kind = "ahead of a tree node" if any(child["instance"].startswith("clkbuf") and int(child["registers"]) == 0
                                         and int(child["clock_loads"]) > 0 for child in below) else "ahead of a group"
    delay = number(chain[-1]["output_max"]) - number(chain[0]["input_max"])
    unit = driven_units(chain[-1]["instance"]).most_common(1)
    chains.append({
        "first": chain[0]["instance"], "parent": chain[0]["parent"], "stages": len(chain), "delay": delay,
        "kind": kind, "unit": unit[0][0] if unit else "other",
        "power": {label: milliwatts(chain, label) for label in labels},
        "drives": ", ".join(sorted({child["instance"] for child in below}))[:60],
    })

stages = sum(chain["stages"] for chain in chains)
if stages != len(delays):
    fail(f"{len(delays)} delay cells, {stages} of them in chains")
print(f"padding: {len(delays)} delay cells in {len(chains)} chains")
print(f"{'stages':>6}{'delay ps':>10}" + "".join(f"{label:>14}" for label in labels) + "  unit below, place, first stage driven from")
for chain in sorted(chains, key=lambda chain: -chain["stages"]):
    print(f"{chain['stages']:>6}{chain['delay']:>10.1f}" + "".join(f"{chain['power'][label]:>14.4f}" for label in labels)
          + f"  {chain['unit']}, {chain['kind']}, {chain['parent']}")
print()
print("padding by the unit below it")
print(f"{'unit':<26}{'chains':>7}{'stages':>7}{'delay ps':>10}" + "".join(f"{label:>14}" for label in labels))
summary = collections.defaultdict(lambda: {"chains": 0, "stages": 0, "delay": 0.0, "power": collections.Counter()})
for chain in chains:
    for key in (chain["unit"], "all"):
        summary[key]["chains"] += 1
        summary[key]["stages"] += chain["stages"]
        summary[key]["delay"] += chain["delay"]
        summary[key]["power"].update(chain["power"])
for unit, entry in sorted(summary.items(), key=lambda item: -item[1]["stages"]):
    print(f"{unit:<26}{entry['chains']:>7}{entry['stages']:>7}{entry['delay']:>10.1f}"
          + "".join(f"{entry['power'][label]:>14.4f}" for label in labels))

import argparse
import collections
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("block", choices=["dmma_tile", "dmma_core"])
parser.add_argument("netlist")
parser.add_argument("tables", nargs="+", help="label=instances.tsv")
parser.add_argument("--units", help="write the unit of every instance to this file")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"breakdown: {message}")


# pin directions from the kit's Liberty and the views of SRAM and tile
def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
libraries = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*")
libraries.append(f"{platform}/lib/NLDM/fakeram_256x64.lib")
if arguments.block == "dmma_core":
    libraries.append("build/dmma_tile/views/dmma_tile_TT.lib")
for path in libraries:
    if not os.path.isfile(path):
        fail(f"missing {path}")
directions = liberty_directions(libraries)


# instances of the netlist with their pin connections
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            ports.add(name.strip().lstrip("\\"))
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in re.findall(r"\.([\w\[\]]+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", pins):
            if net.startswith("{"):
                # a bus pin takes a concatenation, its first element on the highest bit
                bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit and "'" not in bit:
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net and "'" not in net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name] = (master, connections)
    return cells, ports


cells, ports = read_netlist(arguments.netlist)


def is_port(net):
    return net in ports or re.sub(r"\[\d+\]$", "", net) in ports
if not cells:
    fail(f"no instances in {arguments.netlist}")


def direction(master, pin):
    pins = directions.get(master)
    if pins is None:
        return None
    if pin in pins:
        return pins[pin]
    return pins.get(re.sub(r"\[\d+\]$", "", pin))


drivers = {}
loads = collections.defaultdict(list)
unknown = set()
for name, (master, connections) in cells.items():
    if master not in directions:
        unknown.add(master)
        continue
    for pin, net in connections.items():
        kind = direction(master, pin)
        if kind == "output":
            drivers[net] = (name, pin)
        elif kind == "input":
            loads[net].append((name, pin))
        else:
            fail(f"{master}/{pin} has no direction")
unknown -= {"TAPCELL_ASAP7_75t_R"}
unknown = {master for master in unknown if not master.startswith(("FILLER", "DECAP"))}
if unknown:
    fail(f"cells without Liberty: {sorted(unknown)[:5]}")


# clock network: buffers, inverters and clock gates from the clock ports down to the registers
def clock_network(roots):
    network = set()
    nets = list(roots)
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if master.startswith(("BUF", "INV", "HB")) or (master.startswith("ICG") and pin == "CLK"):
                network.add(name)
                for output, out_net in cells[name][1].items():
                    if direction(master, output) == "output":
                        nets.append(out_net)
    return network


clock_ports = ["clk"] if arguments.block == "dmma_tile" else ["clk", "hclk"]
clock_cells = clock_network(clock_ports)


# units by instance name
def tile_unit(name):
    match = re.match(r"u_fma\.u_stage_(\w+)/", name)
    if match:
        return f"FMA {match.group(1)} logic"
    match = re.match(r"u_fma\.([a-z])(\d)_", name)
    if match:
        return f"FMA {match.group(1)}{match.group(2)} registers"
    if name.startswith("u_fma.u_gate"):
        return "clock tree"
    rules = [
        (r"(gen_queue|b_head|b_count|b_read_pointer|b_write_pointer)\b", "B queue"),
        (r"gen_c\b", "C registers"),
        (r"(gen_row|empty)\b", "accumulators"),
        (r"a_out_", "A pass"),
        (r"dr_out_", "drain pass"),
        (r"(gen_result|result_)", "result buffer"),
        (r"rst_n_registered", "reset"),
    ]
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def core_unit(name):
    rules = [
        (r"u_command\.", "sequencer (command)"),
        (r"u_load\.", "load"),
        (r"u_compute\.", "compute"),
        (r"u_a_feeder\.", "A feeder"),
        (r"u_slice_\d+\.", "slices (feeders)"),
        (r"u_spine_\d+\.", "spine"),
        (r"u_drain\.", "drain"),
        (r"u_gather\.", "gather"),
        (r"u_host\.", "host"),
        (r"u_status\.", "status"),
        (r"(u_reset_sync\.|reset_n)", "reset"),
        (r"u_bank_", "SRAMs"),
        (r"u_tile_\d+$", "tiles"),
    ]
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


named_unit = tile_unit if arguments.block == "dmma_tile" else core_unit
units = {}
for name in cells:
    if name in clock_cells:
        units[name] = "clock tree"
    elif name.startswith("hold"):
        units[name] = "hold cells"
    else:
        unit = named_unit(name)
        if unit:
            units[name] = unit


# Cells that the names leave open (logic of the block's top, repeaters, ties) take the unit that most
# of the named cells in their fan-out have; failing that, that of their fan-in.
def nearest_units(start, forward):
    found = collections.Counter()
    frontier = [start]
    seen = {start}
    for depth in range(40):
        following = []
        for name in frontier:
            master, connections = cells[name]
            for pin, net in connections.items():
                kind = direction(master, pin)
                if forward and kind == "output":
                    neighbours = [load for load, _ in loads.get(net, [])]
                elif not forward and kind == "input" and net in drivers:
                    neighbours = [drivers[net][0]]
                else:
                    continue
                for neighbour in neighbours:
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    unit = units.get(neighbour)
                    if unit and unit not in ("clock tree", "hold cells"):
                        found[unit] += 1
                    else:
                        following.append(neighbour)
        if found:
            return found
        frontier = following
        if not frontier:
            break
    return found


for name, (master, _) in cells.items():
    if name in units or master not in directions:
        continue
    found = nearest_units(name, True) or nearest_units(name, False)
    unit = found.most_common(1)[0][0] if found else "other"
    units[name] = {"SRAMs": "SRAM input logic", "tiles": "tile input logic"}.get(unit, unit)

if arguments.units:
    with open(arguments.units, "w") as file:
        for name in sorted(units):
            file.write(f"{name}\t{cells[name][0]}\t{units[name]}\n")


# power tables
def read_table(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line.strip()}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


labels = []
sums = collections.defaultdict(lambda: collections.defaultdict(float))
leakage = collections.defaultdict(lambda: collections.defaultdict(float))
counts = collections.Counter(units[name] for name in units if vt_of(cells[name][0]) or units[name] in ("SRAMs", "tiles"))
kind_leakage = collections.defaultdict(lambda: collections.defaultdict(float))
kind_cells = collections.Counter()
tables = {}
totals = {}


def kind_of(name, master):
    if master.startswith(("SDF", "DFF")):
        return "registers"
    if units[name] in ("clock tree", "hold cells"):
        return units[name]
    return "logic"


for name, (master, _) in cells.items():
    if name in units and vt_of(master):
        kind_cells[(kind_of(name, master), vt_of(master))] += 1

for entry in arguments.tables:
    label, path = entry.split("=", 1)
    labels.append(label)
    table = read_table(path)
    tables[label] = table
    missing = [name for name in units if name not in table and (vt_of(cells[name][0]) or cells[name][0] == "fakeram_256x64")]
    if missing:
        fail(f"{path}: {len(missing)} instances of the netlist missing, first {missing[0]}")
    extra = [name for name in table if name not in units and table[name][4] > 0.0]
    if extra:
        fail(f"{path}: {len(extra)} instances with power not in the netlist, first {extra[0]}")
    for name, (master, internal, switching, leak, total) in table.items():
        if name not in units:
            continue
        sums[label][units[name]] += total
        vt = vt_of(master)
        if vt:
            leakage[label][vt] += leak
            leakage[label]["all"] += leak
            kind_leakage[label][(kind_of(name, master), vt)] += leak
    totals[label] = sum(row[4] for row in table.values())

order = sorted(sums[labels[0]], key=lambda unit: -sums[labels[0]][unit])
print(f"{arguments.block}: power by unit in mW; units from instance names, unnamed cells by fan-out")
print(f"{'unit':<26}{'cells':>7}" + "".join(f"{label:>14}" for label in labels))
for unit in order:
    print(f"{unit:<26}{counts[unit]:>7}" + "".join(f"{sums[label][unit] * 1e3:>14.3f}" for label in labels))
print(f"{'all':<26}{sum(counts.values()):>7}" + "".join(f"{totals[label] * 1e3:>14.3f}" for label in labels))
print()
print("leakage by threshold voltage, mW (share)")
for label in labels:
    parts = "  ".join(f"{vt} {leakage[label][vt] * 1e3:.3f} ({100 * leakage[label][vt] / max(leakage[label]['all'], 1e-30):.1f}%)"
                      for vt in ("SLVT", "LVT", "RVT"))
    print(f"{label:<14} all {leakage[label]['all'] * 1e3:.3f}  {parts}")
print()
print(f"leakage by kind of cell and threshold voltage, mW, on {labels[-1]}")
print(f"{'kind':<14}" + "".join(f"{vt + ' cells':>12}{vt + ' mW':>10}" for vt in ("SLVT", "LVT", "RVT")))
for kind in ("logic", "registers", "clock tree", "hold cells"):
    print(f"{kind:<14}" + "".join(f"{kind_cells[(kind, vt)]:>12}{kind_leakage[labels[-1]][(kind, vt)] * 1e3:>10.4f}"
                                  for vt in ("SLVT", "LVT", "RVT")))


# Hold buffers by the units at both ends of the paths that they sit on: from each buffer forward
# through logic and other buffers to register, clock gate, SRAM and tile inputs and output ports, and
# backward to register, SRAM and tile outputs and input ports.
def path_ends(start, forward):
    ends = set()
    frontier = [start]
    seen = {start}
    while frontier:
        following = []
        for name in frontier:
            master, connections = cells[name]
            for pin, net in connections.items():
                kind = direction(master, pin)
                if forward and kind == "output":
                    if is_port(net):
                        ends.add("ports")
                    neighbours = loads.get(net, [])
                elif not forward and kind == "input":
                    if is_port(net):
                        ends.add("ports")
                    neighbours = [drivers[net]] if net in drivers else []
                else:
                    continue
                for neighbour, neighbour_pin in neighbours:
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    neighbour_master = cells[neighbour][0]
                    if (neighbour_master.startswith(("SDF", "DFF", "ICG", "fakeram")) or neighbour_master == "dmma_tile"):
                        unit = named_unit(neighbour) or units.get(neighbour, "other")
                        if forward and neighbour_master.startswith("SDF"):
                            unit += " (SI)" if neighbour_pin == "SI" else " (D)"
                        elif forward and neighbour_master.startswith("ICG"):
                            unit += " (gate enable)"
                        ends.add(unit)
                    else:
                        following.append(neighbour)
        frontier = following
        if len(seen) > 5000:
            ends.add("more than 5000 cells")
            break
    return ends


if arguments.block == "dmma_core":
    paths = collections.Counter()
    path_power = collections.defaultdict(collections.Counter)
    for name in cells:
        if name.startswith("hold"):
            start = " + ".join(sorted(path_ends(name, False))) or "none"
            end = " + ".join(sorted(path_ends(name, True))) or "none"
            paths[(start, end)] += 1
            for label in labels:
                path_power[(start, end)][label] += tables[label][name][4]
    print()
    print(f"hold buffers by the units at the ends of their paths: {sum(paths.values())}, power in mW")
    print(f"{'count':>6}" + "".join(f"{label:>14}" for label in labels) + f"  {'from':<24}  to")
    for (start, end), count in paths.most_common():
        print(f"{count:>6}" + "".join(f"{path_power[(start, end)][label] * 1e3:>14.4f}" for label in labels)
              + f"  {start:<24}  {end}")

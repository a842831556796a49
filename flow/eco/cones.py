"""Fan-in cones of the registers that a functional change adds or alters.

Reads the netlists of the frozen and the changed RTL, both written by the same synthesis script and
converted to JSON by Yosys, and writes a Tcl file of edits for the layout: the cells of every new or
changed register's cone under new names, the new registers, and the D connections to make.

Synthesis restructures cones that the change did not touch, so an endpoint counts as changed only
when the two cones give different values: both are simulated from the same random values of the
registers, ports and macro pins that they start from, 65,536 patterns at once, in chunks
that lean to ones or zeros, with the cells'
functions from the kit's Liberty. A difference is a proof; an endpoint that agrees on every pattern
is taken as unchanged, and the equivalence check of the final netlist proves it.

A cone ends early at a gate whose output gives the same values as a net of the frozen netlist that
the layout still has, so that the new logic reads that net instead of building the function again
(the busy term of the status unit, say, which would otherwise be rebuilt across the die). Nets with
fewer than 256 ones or zeros among the patterns are never taken so.
Usage: cones.py FROZEN.json CHANGED.json LAYOUT_NETS EDITS.tcl LIBERTY...
"""

import gzip
import json
import random
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")


def load(path):
    with open(path) as handle:
        design = json.load(handle)["modules"]["dmma_core"]
    drivers = {}
    for name, cell in design["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                drivers[bit] = (name, label)
    ports = {}
    for name, port in design["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] == "input":
                drivers[bit] = ("port", label)
            else:
                ports[label] = bit
    return design["cells"], drivers, ports


def kind(cell):
    master = cell["type"]
    if master.startswith(SEQUENTIAL):
        return "register"
    if "_ASAP7_75t_" not in master:
        return "macro"
    return "logic"


def endpoints(cells, ports):
    found = {}
    for name, cell in cells.items():
        if kind(cell) == "logic":
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or pin == "CLK":
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                found[(name, label)] = bit
    for label, bit in ports.items():
        found[("port", label)] = bit
    return found


CHUNKS = 64
CHUNK = 1024
PATTERNS = CHUNKS * CHUNK
MASK = (1 << PATTERNS) - 1


def functions(paths):
    """output pin functions of every cell, as Python expressions"""
    result = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():pin.end() + 4000]
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", following, re.M)
                direction = re.search(r"direction\s*:\s*(\w+)", following)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin.group(1)] = compile(expression, cell, "eval")
            result[cell] = pins
    return result


# the chance of a one in each chunk of patterns, the same for every start point: a wide AND or OR of
# start points takes both values only where they lean one way together
BIASES = ((1, "and"), (4, "and"), (4, "or"), (8, "and"), (8, "or"), (1, "and"), (1, "and"), (1, "and"))


def biased_patterns():
    """random patterns of one start point, chunk by chunk with the chunk's chance of a one"""
    value = 0
    for chunk in range(CHUNKS):
        terms, combine = BIASES[chunk % len(BIASES)]
        word = random.getrandbits(CHUNK)
        for term in range(terms - 1):
            if combine == "and":
                word &= random.getrandbits(CHUNK)
            else:
                word |= random.getrandbits(CHUNK)
        value |= word << (chunk * CHUNK)
    return value


class Simulator:
    def __init__(self, cells, drivers, library, leaf_values):
        self.cells = cells
        self.drivers = drivers
        self.library = library
        self.leaf_values = leaf_values
        self.memo = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = biased_patterns()
        return self.leaf_values[key]

    def value(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            name, pin = self.drivers[top]
            if name == "port" or kind(self.cells[name]) != "logic":
                self.memo[top] = self.leaf((name, pin))
                stack.pop()
                continue
            cell = self.cells[name]
            inputs = {}
            missing = []
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] != "input":
                    continue
                input_bit = bits[0]
                if isinstance(input_bit, str):
                    inputs[input_pin] = MASK if input_bit == "1" else 0
                elif input_bit in self.memo:
                    inputs[input_pin] = self.memo[input_bit]
                else:
                    missing.append(input_bit)
            if missing:
                stack.extend(missing)
                continue
            pins = self.library.get(cell["type"])
            if pins is None or pin not in pins:
                raise SystemExit(f"no Liberty function for {cell['type']} {pin}")
            self.memo[top] = eval(pins[pin], {}, inputs) & MASK
            stack.pop()
        return self.memo[bit]


def main():
    frozen_cells, frozen_drivers, frozen_ports = load(sys.argv[1])
    cells, drivers, ports = load(sys.argv[2])
    with open(sys.argv[1]) as handle:
        frozen_nets = json.load(handle)["modules"]["dmma_core"]["netnames"]
    with open(sys.argv[3]) as handle:
        layout_nets = set(line.strip().replace("\\", "") for line in handle)
    frozen_ends = endpoints(frozen_cells, frozen_ports)
    ends = endpoints(cells, ports)
    random.seed(1)
    library = functions(sys.argv[5:])
    leaf_values = {}
    frozen_simulator = Simulator(frozen_cells, frozen_drivers, library, leaf_values)
    simulator = Simulator(cells, drivers, library, leaf_values)

    # new and changed endpoints
    targets = []
    for key in sorted(ends):
        bit = ends[key]
        if key not in frozen_ends:
            if key[0] == "port" or kind(cells[key[0]]) != "register":
                raise SystemExit(f"new endpoint {key} is not a register")
            targets.append((key, "new"))
            continue
        if simulator.value(bit) != frozen_simulator.value(frozen_ends[key]):
            if key[0] == "port" or kind(cells[key[0]]) != "register" or key[1] != "D":
                raise SystemExit(f"changed endpoint {key} is not a register's D")
            targets.append((key, "changed"))
    for key in frozen_ends:
        if key not in ends:
            raise SystemExit(f"endpoint {key} of the frozen netlist is gone")

    # nets of the frozen netlist that the layout has, by their values
    existing = {}
    for name in sorted(frozen_nets):
        bits = frozen_nets[name]["bits"]
        if len(bits) != 1 or isinstance(bits[0], str) or name not in layout_nets or bits[0] not in frozen_drivers:
            continue
        driver, pin = frozen_drivers[bits[0]]
        if driver == "port" or kind(frozen_cells[driver]) != "logic":
            continue
        value = frozen_simulator.value(bits[0])
        ones = bin(value).count("1")
        if min(ones, PATTERNS - ones) >= 256:
            existing.setdefault(value, name)
    reused = {}

    # registers of the changed netlist that the frozen one lacks, and their clocks
    new_registers = sorted({key[0] for key, status in targets if status == "new"})

    # cone cells, in a fixed order
    cone = set()

    def collect(bit):
        if isinstance(bit, str) or bit not in drivers:
            return
        name, pin = drivers[bit]
        if name == "port" or kind(cells[name]) != "logic" or name in cone or bit in reused:
            return
        match = existing.get(simulator.value(bit))
        if match is not None:
            reused[bit] = match
            return
        cone.add(name)
        cell = cells[name]
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                for input_bit in bits:
                    collect(input_bit)

    for key, status in targets:
        collect(ends[key])
    cone = sorted(cone)
    cell_names = {name: f"eco_results_{index}" for index, name in enumerate(cone)}
    net_names = {}
    for name in cone:
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    net_names[bit] = f"eco_results_net_{len(net_names)}"

    def reference(bit):
        if isinstance(bit, str):
            return f"{{const {bit}}}"
        if bit in net_names:
            return f"{{net {net_names[bit]}}}"
        if bit in reused:
            return f"{{existing {{{reused[bit]}}}}}"
        name, pin = drivers[bit]
        if name == "port":
            return f"{{port {{{pin}}}}}"
        what = {"register": "register", "macro": "macro"}[kind(cells[name])]
        return f"{{{what} {{{name}}} {pin}}}"

    out = open(sys.argv[4], "w")
    out.write(f"# generated by flow/eco/cones.py from {sys.argv[1]} and {sys.argv[2]}\n")
    for name in new_registers:
        cell = cells[name]
        clock = cell["connections"]["CLK"][0]
        out.write(f"eco_register {{{name}}} {cell['type']} {reference(clock)}\n")
    for name in cone:
        out.write(f"eco_cell {cell_names[name]} {cells[name]['type']}\n")
    for bit, net in net_names.items():
        out.write(f"eco_net {net}\n")
    for name in cone:
        cell = cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            for bit in bits:
                out.write(f"eco_connect {cell_names[name]} {pin} {reference(bit)}\n")
    for name in new_registers:
        cell = cells[name]
        out.write(f"eco_connect_register {{{name}}} D {reference(cell['connections']['D'][0])}\n")
    for key, status in targets:
        if status == "changed":
            out.write(f"eco_change_register {{{key[0]}}} D {reference(ends[key])}\n")
    out.close()
    changed = [key[0] for key, status in targets if status == "changed"]
    print(f"{len(new_registers)} new registers, {len(changed)} changed, {len(cone)} cone cells, "
          f"{len(reused)} nets of the layout reused")
    for name in changed:
        print(f"changed: {name}")


main()

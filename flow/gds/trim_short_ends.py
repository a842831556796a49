"""Drop route end points that KLayout's DEF reader would cut short.

OpenROAD can end a route with a stub shorter than half the wire width and no
extension, such as ( 13110 6903 ) ( 13113 * 0 ). The database draws the
segment before it with its full extension, which already covers the stub,
while KLayout joins both into one path ending at the stub and loses the rest
of that extension. Removing the stub's point leaves the union of the shapes
unchanged.
"""
import re
import sys


def layer_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
    return widths


def via_layers(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        return None
    return f"M{match.group(1)}", f"M{match.group(2)}"


point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def trim(tokens, half_widths):
    """tokens of one wire: layer, then points and vias; returns the tokens to keep"""
    layer = tokens[0]
    items = []
    x = y = None
    for token in tokens[1:]:
        match = re.fullmatch(point, token)
        if match:
            nx = x if match.group(1) == "*" else int(match.group(1))
            ny = y if match.group(2) == "*" else int(match.group(2))
            items.append(("point", token, nx, ny, match.group(3), layer))
            x, y = nx, ny
        else:
            layers = via_layers(token)
            if layers and layer in layers:
                layer = layers[1] if layer == layers[0] else layers[0]
            elif layers is None:
                return tokens, 0
            items.append(("via", token))
    if len(items) >= 2 and items[-1][0] == "point" and items[-2][0] == "point":
        last, before = items[-1], items[-2]
        length = abs(last[2] - before[2]) + abs(last[3] - before[3])
        if last[4] == "0" and before[4] is None and 0 < length < half_widths.get(last[5], 0):
            kept = [tokens[0]] + [item[1] for item in items[:-1]]
            return kept, 1
    return tokens, 0


def main():
    def_in, lef, def_out = sys.argv[1:4]
    text = open(def_in).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"{def_in}: no UNITS line")
    dbu = int(match.group(1))
    half_widths = {name: width * dbu / 2 for name, width in layer_widths(lef).items()}

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{def_in}: no NETS section")
    body = text[start:end]
    wire = re.compile(r"(ROUTED|NEW)(\s+)(M\d)([^;+]*?)(?=\sNEW\s|\+|;)")
    trimmed = 0

    def replace(match):
        nonlocal trimmed
        tokens = [match.group(3)] + re.findall(r"\([^)]*\)|[A-Za-z]\w*", match.group(4))
        kept, count = trim(tokens, half_widths)
        if not count:
            return match.group(0)
        trimmed += count
        return match.group(1) + match.group(2) + " ".join(kept) + " "

    body = wire.sub(replace, body)
    with open(def_out, "w") as file:
        file.write(text[:start] + body + text[end:])
    print(f"{trimmed} route end stubs shorter than half the wire width dropped")


main()

"""Copy of an abstract with one pin moved by one routing track or put on another layer."""

import argparse
import re


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in tech_lef.split("\n"):
        match = re.match(r"LAYER (\S+)$", line.strip())
        if match:
            layer = match.group(1)
        match = re.match(r"PITCH ([0-9.]+)", line.strip())
        if match and layer and layer not in pitches:
            pitches[layer] = float(match.group(1))
    return pitches


def move_pin(lef, pin, pitches, layer=None):
    lines = lef.split("\n")
    start = lines.index("  PIN %s" % pin)
    end = lines.index("  END %s" % pin)
    current = None
    for index in range(start, end):
        match = re.match(r"(\s+)LAYER (\S+) ;$", lines[index])
        if match:
            current = match.group(2)
            if layer:
                lines[index] = "%sLAYER %s ;" % (match.group(1), layer)
        match = re.match(r"(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", lines[index])
        if match and not layer:
            step = pitches[current]
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[index] = "%sRECT  %.3f %.3f %.3f %.3f ;" % (match.group(1), x1, y1 + step, x2, y2 + step)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("tech_lef")
    parser.add_argument("pin")
    parser.add_argument("out")
    parser.add_argument("--layer", help="put the pin on this layer instead of moving it by one track")
    args = parser.parse_args()
    with open(args.tech_lef) as handle:
        pitches = layer_pitches(handle.read())
    with open(args.lef) as handle:
        lef = handle.read()
    with open(args.out, "w") as handle:
        handle.write(move_pin(lef, args.pin, pitches, args.layer))


if __name__ == "__main__":
    main()

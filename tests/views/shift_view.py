"""Copy of a Liberty view with every setup, hold and clock-to-output value moved by a number of ps."""

import argparse
import re


def shift_view(text, picoseconds):
    out = []
    table = None
    for line in text.split("\n"):
        header = re.match(r"\s+(\w+)\(\w+\) \{$", line)
        if header:
            table = header.group(1)
        elif table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall") and "values(" in line:
            numbers = re.search(r'"(.*)"', line).group(1).split(",")
            moved = ",".join("%.5f" % (float(number) + picoseconds) for number in numbers)
            line = re.sub(r'"(.*)"', '"%s"' % moved, line)
        out.append(line)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("out")
    parser.add_argument("picoseconds", type=float)
    args = parser.parse_args()
    with open(args.view) as handle:
        text = handle.read()
    with open(args.out, "w") as handle:
        handle.write(shift_view(text, args.picoseconds))


if __name__ == "__main__":
    main()
